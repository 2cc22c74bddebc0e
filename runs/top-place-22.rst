top-place-22 to top-route-10: the top of the current RTL on the partition's early views
=========================================================================================

The chain of commit edeacf9 on a new machine, from synthesis, with the
partition rebuilt beside it. Top stages at 6 threads (``TOP_THREADS``), the
detailed route at 14. Setup at SS; hold is the worst of both corners unless a
corner is named.

Partition
---------

``make THREADS=8 tile-spread`` from 06:50, then ``make THREADS=8 tile-final``
(route at 12 threads) from 07:10 while the top ran: the route stage
(``tile-route-6``) gave ``tile-route-5``'s figures again, +3.07 ps setup at SS and +12.81 ps hold at
FF on extraction. Its early views (``make tile-early-views``, from the
spread stage's database, one corner to a session) give the partition's
clock pin a slow-corner insertion of 385.9 ps; the routed views give 354.9
ps, so the top's tree, balanced to the early figure, clocks the partition's
flops about 31 ps earlier at SS than it counts on. The two abstracts are
equal byte for byte (the ECO stage's rule compares them). Its sign-off run
``tile-signoff-3`` (8 cores, 11:12 to 11:38) is SIGNOFF PASS
(``runs/tile-signoff-3.txt``).

top-place-22
------------

Floorplan to detailed placement on ``top-synth-5`` (synthesis of commit
f3dc055's RTL, 4 threads, 06:50 to 07:03) with the early views: floorplan from 07:10,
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

top-groute-28 and top-groute-29
-------------------------------

The global-route stage of edeacf9 (``top-groute-28``, from 09:54) routed
without overflow after 11 extra passes and balanced the tree in two rounds
(784 and 672 pad buffers; registers at 1,293 to 1,405 ps, tiles' pins at
945 to 972 ps), then its slew repair stopped at its first net: the clock
gates are now held dont-touch, and a buffer in front of a held gate's
enable pin is refused (ODB-1211, then RSZ-3006 on
``g_column[4].u_region``'s hit gate enable), which left all 116,241 nets
unrepaired. It was stopped at 10:22.

``top-groute-29`` (commit 2ad31da, 10:22 to 11:37) frees the 162 clock
gates for the slew and setup repairs and holds them again after. The same
route and balance, then the slew repair found 634 violations and inserted
1,069 buffers (145 resized); the setup repair, bounded at 200 iterations
on the worst 5% of 3,476 failing endpoints, took the worst slack from
-369.8 to -188.1 ps, worked mostly on merge entry gate enables and
``u_time``'s pair time, and after the last incremental route the stage read
setup -230.9 ps (TNS -97.2 ns) and hold -229.6 ps at FF (TNS -146.8 ns),
``mx_hit[248]`` into column 6's trim SRAM address, on the global route's
parasitics. Registers on ``clk`` at 1,293 to 1,423 ps (0 and 100%), 1,349 ps
at the median. Area 129,135 um2 (53%). No antenna violation
(the kit states no rules). Picture: ``runs/manor_tp_groute.png``.

top-hold-4
----------

The hold stage of commit 2ad31da on ``top-groute-29`` (6 threads, 11:38 to
12:06). On its own fresh global route, before the batch: setup -237.7 ps,
hold -167.8 ps (TNS -126.0 ns). One batch: 6,494 failing endpoints, 7,470
delay cells in 5,835 chains, 392 endpoints given a shorter chain at their
own pin. After the batch, on a new global route without overflow, in the
functional mode: setup -325.3 ps (TNS -148.2 ns), from column 3's MBIST
``busy`` register into its trim SRAM; hold -211.9 ps at SS (``mx_valid[4]``
into column 4's ``tile_in_valid``) and -252.8 ps at FF (TNS -53.2 ns), the
matrix inputs into column 6's trim SRAM address pins; area 129,719 um2
(54%). Registers on ``clk`` at 1,296 to 1,438 ps at SS (0 and 100%).

The SRAM address misses are a clock placement fault, not a shortage of
delay cells: at FF the port's reference register is clocked at 690.1 ps and
column 6's trim SRAM at 923.8 ps (its own buffer ``macro_clock_buffer_12``
on a late tap), and the SRAM asks 50 ps of hold, while the matrix data reach
its address 38 ps after the port. The batch passes those pins over because
the same pins carry the matrix inputs' setup paths. The tree stage aims
each SRAM's clock at the registers' mean, and the two balance rounds of the
global-route stage then pad the registers by about 240 ps (median 1,109 to
1,349 ps at SS) while the port budgets keep counting from a register near
the mean; that mismatch, and not the hold stage, is where the next change
belongs.

top-route-10
------------

The detailed route of ``top-hold-4`` started at 12:06 (14 threads). Its
first pass had reached 50% with 19,805 violations at 12:31, when it was
stopped by hand, before it wrote a database, so that the session could end
between runs; the README states what that leaves open. In ``top-route-8``
the same stage took 22, 24, 12 and 6 minutes for its first four passes.
