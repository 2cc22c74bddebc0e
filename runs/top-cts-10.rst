top-cts-10: the clock tree of top-place-9
========================================

The tree stage ran unchanged on the new placement. With each region's logic
in the band, the matrix inputs no longer bind hold, but the tree's own
balance does. Setup and hold at the end of the stage, with propagated clocks
and placement parasitics:

.. list-table::
   :header-rows: 1

   * - figure
     - top-place-9 (ideal clocks)
     - top-cts-10
   * - WNS at SS, clk (ps)
     - -93.6
     - -248.2
   * - TNS at SS, every path group (ns)
     - -7.4
     - -441.0
   * - worst hold (ps)
     - -1.5
     - -241.1 (2,268 hold buffers, the cap of 2%)

The flow's own setup figure (-327.8 ps) is set by the scan enable into the
fabric registers, a path that only the flow mode times: both sign-off modes
hold scan_en by case analysis.

The tree puts the registers at 644.2 ps on average, so that the tiles, with
362.4 ps inside, need their clock pins at 282 ps. The pins hang on taps of
the macro tree that are 42 to 319 ps off that goal, since the taps near
tiles 0, 1 and 5 to 7 are late. Registers on the gated branches that were
hung on earlier taps are clocked from about 500 ps, and registers on late
leaves of the register tree at 825 ps, and the worst hold paths run from the
first into the second:

.. code-block:: text

   502.10 ^ g_column[0].u_region/read_word_out[44]$_SDFF_PN0_/CLK
   824.66 ^ g_column[0].u_region/mbist_start_out$_SDFF_PN0_/CLK
                               -227.96   slack (VIOLATED)

The worst setup paths are the mirror image: the reset synchroniser of a
merge pair, on a late leaf, into the enables of the merge node's clock gates,
which the tree clocks early.

What it leaves for the next tree
--------------------------------

* The tiles need a trunk of their own that reaches all eight clock pins at
  the same delay, rather than taps on a tree built for the registers.
* The register tree's leaves spread by 400 ps. Re-hanging gates on earlier
  taps corrected the gates' own lateness but left the ungated registers late,
  and the delay buffers at the root of the register tree add 130 ps to every
  register.

The route (top-route-3) was started on this tree, so that the top has a
routed layout and a full sign-off run while the tree is reworked.
