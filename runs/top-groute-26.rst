top-groute-26: global route of top-cts-25
=========================================

The global-route stage of commit bba247b (unchanged since ``top-groute-25``)
on ``top-cts-25``, 8 threads, 1 h 36 min (01:45 to 03:21, the tree stage
included).

Result
------

* First global route: no overflow after 12 extra passes; setup -332.4 ps and
  hold -182.5 ps (flow mode, global route parasitics); registers on clk at
  952, 980 and 1036 ps (5, 50 and 95%), 1214 ps at most.
* Balance round 1 (959 pad buffers, target 1059.9 ps): registers at 1020,
  1045 and 1076 ps; hold TNS -30.3 ns; round 2 (592 pads, target 1076.1 ps):
  1046, 1062 and 1091 ps, tiles' pins at 688 to 702 ps; the worst hold at
  both corners is one scan link in merge pair 0's node, from an output
  register into an entry (-95.5 ps at the slow corner, -150.7 ps at the fast
  one).
* Slew repair: 867 violations, 282 cells resized and 1,424 buffers in 860
  nets; its legalisation moved 33 cells out of fences and one cell 93 um.
* Setup repair (200 iterations, functional mode): 5,246 failing endpoints
  before it; it ends at -360.1 ps (TNS -332.4 ns; ``top-groute-25``: -245.0 ps
  and -123.0 ns). Hold -152.9 ps, TNS -32.1 ns (``top-groute-25``: -94.7 ps
  and -63.1 ns). Area 126,678 um2 (53%).

Reading
-------

The worst setup paths now start at ``u_time``'s reset registers and end on
clock gate enables: ``u_time/west_rst_n`` into the enable of one of
``u_config``'s register gates, -360.1 ps. The launching register is clocked
at 1,063.6 ps through six pad buffers, the gate at 792.3 ps, and the reset
wire from ``u_time`` to the west takes about 1 ns of buffers and wire, 304 ps
of it on one buffered segment. A read of every clock gate on the saved
database (placement parasitics, a script outside the repository) puts each
gate's clock pin 104 to 253 ps ahead of the mean of its registers: the gate
and the subtree that the tree builder grew behind it (a BUFx24 root, pads and
eight leaf buffers for 72 registers) lie between them, so an enable has that
much less time than a register input beside it. 72 of the 162 gates read
enable slack below -100 ps there. Not yet changed.
