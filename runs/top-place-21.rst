top-place-21 and top-cts-29: the current top placed and given a tree on the routed partition's views
====================================================================================================

Netlist of ``top-synth-4`` (commit f3dc055), partition views of
``tile-route-5`` (the same layout as ``tile-route-4``), each corner written
in a session of its own. Setup at SS; hold is the worst of both corners,
which for ``top-cts-29`` is at SS.

top-place-21
------------

Floorplan to detailed placement at 8 threads (commit 1bf0d75; global
placement 09:51 to 10:35, placement to 10:53), with the matrix port paths in
a fence of their own at the north end of each channel
(``runs/top-place-19.rst``). Ideal clocks, placement parasitics.

.. list-table::
   :header-rows: 1

   * - figure
     - top-place-18 (before the port fence)
     - top-place-21
   * - WNS (ps)
     - -206.6 (``mx_hit[6]`` into column 0's trim SRAM)
     - -77.8 (core reset into the merge root, through the unbuffered
       ``test_mode`` net)
   * - TNS (ns)
     - -71.1
     - -33.5
   * - worst hold (ps)
     - -2.2
     - -18.8
   * - area (um2)
     - 127,489 (53%)
     - 127,439 (53%)

Worst path of each class on ``top-place-21``: matrix inputs +152.8 ps (into
column 2's SRAM address), ``mx_ack`` outputs -45.0 ps (column 5),
``cfg_flush`` into the queue SRAM's write data -77.2 ps, a hit register into
tile 3's ``in_hit`` through the trim lane select -74.8 ps, the core reset
into the merge root -77.8 ps, cluster outputs +253.5 ps.

top-cts-29
----------

Tree stage at 12 threads on ``top-place-21``, 11:00 to 11:44, with the
change of the commit that adds this record: a clock gate that leaves its
fence for the centre of its registers joins the fence it then stands in.
Without it (a first start of this stage, stopped), column 0's hit gate,
moved into the port fence beside its registers but in no group, failed
legalisation and was then moved 93.3 um by the wider search.

Propagated clocks, placement parasitics, after setup repair and the hold
repair, which stopped at the 2% buffer limit (2,645 buffers, RSZ-0060):

.. list-table::
   :header-rows: 1

   * - figure
     - top-cts-28 (before the port fence, 12 threads)
     - top-cts-29
   * - setup WNS (ps)
     - -321.6 (``mx_hit[6]`` into column 0's trim SRAM)
     - -194.0 (``u_queue/root_ready`` into a merge root entry's clock gate
       enable)
   * - setup TNS (ns)
     - -253.2
     - -68.7
   * - hold WNS (ps)
     - -30.2
     - -175.3 at SS (``mx_hit[239]`` into column 5's hit register)
   * - hold TNS (ns)
     - 
     - -45.6
   * - area (um2)
     - 128,839 (53%)
     - 128,815 (53%)

Setup classes after the tree: the queue's ``root_ready`` into the merge
root's entry clock gates and counter (-194.0 to -166.7 ps), ``mx_valid[1]``
into column 1's ``tile_in_valid`` register (-161.9 ps), ``cfg_flush`` into
the queue SRAM (-155.2 ps).

The hold misses are the matrix inputs into the hit registers, now placed
beside their ports. The registers average 806.4 ps of clock arrival at SS,
and the port budgets count from that mean, but the hit registers sit behind
their clock gate, whose branch leaves the register tree at a leaf 115.5 ps
slow (7.5 fF) and passes a tap buffer, the gate and two levels of its own
subtree: ``g_column[5].u_region/hit[39]`` is clocked at 1,147.8 ps against
the 924.4 ps mean of the hold path's own report, 223 ps late, while its data
arrives 64 ps after the port. In the band before, the wire down to the
registers hid this lateness. The balance of ``flow/top/balance.tcl`` does not
bring the hit gates' branches to the mean; that is the next change, and the
global route, hold stage and detailed route were not run on this tree.

top-groute-27
-------------

The global-route stage on ``top-cts-29`` (12 threads, from 11:46) routed the
layout without overflow after 12 extra passes (13 min 50 s, 2,173,195 um of
wire), so the fence by the matrix ports leaves the channels routable. On the
global route's parasitics, before the stage's own balance and repairs, setup
read -331.8 ps and hold -256.9 ps, with the registers on ``clk`` at 1,080 to
1,360 ps (median 1,108 ps). The stage was stopped at 12:20, during its
repairs, before it wrote a database, so the session could end between runs.

Both the tree stage and this stage warn STA-0349 (instance not found) about
1,000 times: the names that ``flow/top/balance.tcl`` collects for the trees'
cells reach ``get_cells`` with their brackets escaped twice, so every clock
gate and every buffer of a gated branch (the hit, read, trim and static
clocks of the regions, the configuration's and the merge entries' clocks)
is missing from the set held dont-touch during the repairs. Not changed yet.
