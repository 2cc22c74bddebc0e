tile-cts-1: clock tree of the partition
========================================

The tree was built on the placed tile of tile-place-4, the rebuild from
synthesis that took in the reset register at the partition boundary and the
fault fix in the cluster unit. That placement has 7,630 scan flops in four
chains of 1,906 to 1,908, 7,008 um2 of cells (59%) on a core of 86.0 x
137.7 um, +0.3 ps of setup slack and +6.1 ps of hold with ideal clocks.

The clock reaches 95 clock gates (``ICGx1``) and, through them, 6,744 of the
7,630 flops. The tree builder hangs the gates on a tree of their own and the
other 886 flops on a second one, then balances the two:

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk" for macros has 95 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 885 sinks.
   [INFO CTS-0008] TritonCTS found 97 clock nets.

The tree uses ``BUFx12`` alone, with the clock wires estimated on M5
(``set_wire_rc -clock -layer M5``) rather than at the platform's 51 ohm/um.
Sinks are clustered in groups of at most 16 within 20 um. On the previous
placement these settings gave 1,373 clock cells against 1,489 with the
builder's own clustering, and 11.1 against 12.7 cells per 100 um2 over the
slot array. The slot array then holds fewer clock cells per unit area than
the core as a whole (10.7 against 11.7 per 100 um2 on this placement). The
densest 10 um square, with 48 clock cells, lies over the reorder queue
(60 to 70 um across, 40 to 50 um up).

Clock arrival at the flops, from placement parasitics:

.. list-table::
   :header-rows: 1

   * - sinks
     - SS mean (ps)
     - SS range (ps)
     - FF mean (ps)
     - FF range (ps)
   * - 886 flops on the free clock
     - 364
     - 357 to 372
     - 192
     - 186 to 197
   * - 6,744 flops behind clock gates
     - 365
     - 313 to 407
     - 192
     - 166 to 216
   * - 95 clock gates (``CLK`` pin)
     - 251
     - 172 to 286
     - 133
     - 92 to 152

Each gate is clocked about 115 ps before its flops, so every enable path
loses that much. Right after the tree the worst paths were those enables and
the claim of the slot array:

.. code-block:: text

   worst slack max -144.80
   tns max -2764.66
   worst slack min -57.29
   [INFO RSZ-0094] Found 109 endpoints with setup violations.

The SDC was read again after the tree with ``::clock_tree_built`` set, so
the port budgets count from the register nearest the mean arrival.
``repair_timing`` then met setup with 191 resized cells and 19 buffers.

Hold needed a cell on almost every scan path. A chain link runs from ``QN``
straight to ``SI`` of a neighbour that may hang on another gate, and at FF
the gated flops spread over 50 ps. A first attempt on the previous placement,
with the platform's ``*xp*`` cells barred, was stopped after 3,300 inserted
buffers with -12 ps still left. The stage now frees the ``HB`` delay cells for hold repair alone.
Hold repair with 20 ps of margin then ended at 3,742 ``HB4xp67`` cells:

.. code-block:: text

   [INFO RSZ-0046] Found 3923 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3742 hold buffers.
   Design area 7655 um^2 65% utilization.

.. list-table::
   :header-rows: 1

   * - figure
     - tile-place-4
     - tree built
     - after repair
   * - WNS at SS (ps)
     - +0.3 (ideal clocks)
     - -144.8
     - -1.7
   * - TNS at SS (ps)
     - 0
     - -2,765
     - -1.7
   * - hold at FF (ps)
     - +6.1 (ideal clocks)
     - -57.3
     - +18.9
   * - cell area (um2)
     - 7,008
     - 
     - 7,655
   * - utilization
     - 59%
     - 
     - 65%

The last detailed placement left 1.7 ps of setup open, which the route stage
repairs. The stage took 10 minutes with four threads. Whether the register
arrivals at the ports stay within 50 ps of the mean is judged only by
sign-off, on the routed layout.
