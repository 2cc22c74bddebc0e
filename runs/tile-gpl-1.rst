tile-gpl-1: scan enable chain and the slot array screen
======================================================

The first run through global placement ended at -937 ps of setup slack and
-2.89 us of TNS. Every failing endpoint was a scan enable pin:

.. code-block:: text

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_cluster/g_slot[1].u_slot/slot_bitmap[27]$_DFF_P_
        7    11    64    58   359 v input8940/Y (BUFx2_ASAP7_75t_R)
       19    24    29    59   418 v load_slew553/Y (BUFx16f_ASAP7_75t_R)
      ...
       28    33    35    54  1832 v load_slew278/Y (BUFx16f_ASAP7_75t_R)
                           -937   slack (VIOLATED)

``repair_design`` fixed the slew of the 8,700-pin scan enable net with a
chain of 28 buffers, and the flow's SDC held that net to 1000 ps. The scan
enable only switches in shift mode, where the period is 10000 ps, so the
flow's SDC now gives paths from ``scan_en`` a multicycle of ten (hold at the
launch edge). The sign-off modes hold the pin by case analysis and are
unchanged.

The same run showed the density screen working against its purpose. The
placer read the screen (``create_blockage -max_density 50`` over the middle
of the core) as 1,598 um2 of fixed area and moved the slot array out of it,
to a centre 106 um up a 148 um core, and it raised the target density to
0.89 because the global placement padding of one site counted as well. The
screen and the global padding were dropped. One site of padding on each side
of the ``u_cluster`` cells alone now holds the slot array below the mean
density wherever the placer puts it, and the hit pins moved to the upper
45% of the west edge.

The fast libraries were read from a glob that also matched a second release
of ``asap7sc7p5t_SIMPLE_RVT_FF`` (250407), which has no arc for some XOR and
half-adder outputs (STA-1111). The setup now lists the releases that the
platform names.

.. list-table::
   :header-rows: 1

   * - figure
     - tile-gpl-1
     - tile-gpl-2
   * - WNS (ps)
     - -937
     - -108
   * - TNS (ps)
     - -2,893,726
     - -112,969
   * - routing overflow
     - 7.7
     - 5.8
   * - cell area (um2)
     - 8,549
     - 7,315

tile-gpl-2 is on the revised RTL (47,046 cells against 55,298). Its worst
path is the claim logic of the slot array, 17 gates and 5 buffers from
``u_cluster/match_column[2]`` to ``u_cluster/claim_merge_adjacent``, and
then the insertion paths of the reorder queue at -80 ps. Hold was not run.
