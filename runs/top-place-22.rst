top-place-22 to top-route-10: the top of the current RTL on the partition's early views
=========================================================================================

The chain of commit edeacf9 on a new machine, from synthesis, with the
partition rebuilt beside it. Top stages at 6 threads (``TOP_THREADS``), the
detailed route at 14. Setup at SS; hold is the worst of both corners unless a
corner is named.

Partition
---------

``make THREADS=8 tile-spread`` from 06:50, then ``make THREADS=8 tile-final``
(route at 12 threads) from 07:10 while the top ran: the route stage gave
``tile-route-5``'s figures again, +3.07 ps setup at SS and +12.81 ps hold at
FF on extraction. Its early views (``make tile-early-views``, from the
spread stage's database, one corner to a session) give the partition's
clock pin a slow-corner insertion of 385.9 ps; the routed views give 354.9
ps, so the top's tree, balanced to the early figure, clocks the partition's
flops about 31 ps earlier at SS than it counts on. The two abstracts are
equal byte for byte (the ECO stage's rule compares them).

top-place-22
------------

Floorplan to detailed placement on top-synth-5 (commit f3dc055's RTL, the
netlist of ``top-synth-4``) with the early views: floorplan from 07:10,
global placement 07:20 to 08:03, placement to 08:20. With ideal clocks:
setup -129.4 ps (TNS -67.4 ns), hold -19.8 ps, area 127,420 um2 (53%).
``top-place-21`` on the routed views and 8 threads read -77.8 ps; the
thread count and the views both differ, so the two are not compared further.

top-cts-30
----------

Tree stage, 08:20 to 09:11. No STA-0349 warning: 4,127 buffers and gates of
both trees are held by their layout names (``hold_cells``), against none of
the bracketed ones before. The late-gate step moved five gates to earlier
taps in its first round (the hit gates of columns 0, 3, 5 and 7, 51 to 129
ps past the target of 1,117.4 ps, and one merge entry gate) and column 7's
once more; column 0's hit gate, 91 ps late, found no earlier register tree
buffer within 200 um. After the balance the registers on ``clk`` spread
from 1,052 to 1,193 ps (0 and 100%), 1,109 ps at the median, against 820 to
1,247 ps before it.

After setup repair and the hold repair, which stopped at the 2% limit
(2,640 buffers, RSZ-0060): setup -195.0 ps (TNS -56.7 ns), hold -177.0 ps at
SS (TNS -50.2 ns). The worst hold paths are ``mx_hit`` into column 0's hit
registers: the port's reference register is clocked at 973.3 ps, the hit
register at 1,172.3 ps, behind its gate (130 ps from its tap buffer, 81 ps
of slew on the gate's output) and two levels of its own subtree (115 ps of
slew at the register), and the data arrive 58 ps after the port; next come
the matrix inputs into column 2's trim SRAM address.
