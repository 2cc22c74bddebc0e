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

The top's own registers on clk (13,509, clock gates left out) are clocked
as follows at SS with placement parasitics, in 50 ps bins:

.. code-block:: text

   arrival (ps)   550   600   650   700   750   800   850
   registers      756  4796  5278  1444   897   275    63

The worst setup paths are the mirror image: the reset synchroniser of a
merge pair, on a late leaf, into the enables of the merge node's clock gates,
which the tree clocks early.

What it leaves for the next tree
--------------------------------

* The tiles need their clock pins at the register mean less 362 ps, and the
  far tiles cannot be clocked that early from the clock port at the centre
  of the south edge. A check on this database hung each tile's pin buffer on
  a trunk of its own from the port, a BUFx24 every 60 to 200 um along the
  band's top edge: with RVT buffers tiles 0 and 7 saw their clock at 578 to
  610 ps, with LVT buffers 100 um apart at 491 and 496 ps, against 435 and
  514 ps on the built tree and a goal of 261 ps (register mean 623.8 ps in
  that session). Balance needs the register tree about 200 ps later, with
  the near tiles delayed to match, rather than earlier taps for the far
  ones. Five more buffers at the root of the register tree, with tiles 2, 4
  and 5 delayed to the new goal, moved only the registers below that root
  (mean 623.8 to 679.9 ps) and took hold to -405.6 ps, so the later target
  needs the tree built for it rather than patched.
* The register tree's leaves spread by 400 ps. Re-hanging gates on earlier
  taps corrected the gates' own lateness but left the ungated registers late,
  and the delay buffers at the root of the register tree add 130 ps to every
  register.

The route (top-route-3) was started on this tree, so that the top has a
routed layout and a full sign-off run while the tree is reworked.
