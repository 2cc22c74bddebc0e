tile-spread-1: clock leaf buffers spread over the rails
=======================================================

The partition's full sign-off run passed every check but its static drop:
VDD 0.42% (2.94 mV) and VSS 0.33% (2.34 mV) against its 0.3% share. The
worst nodes were not far from a strap. The tree had placed about twelve of
the ``clk_regs`` leaf buffers (about 10 uW each in the power-virus run) in
rows 433 to 436 between x = 2.5 and 19 um, and five of them (leaves 16, 17,
18, 19 and 21) in one VDD rail section between two M5 straps. The current
through the M2 to M5 via stacks on the rail at y = 118.53 um shows the pile:

.. list-table::
   :header-rows: 1

   * - via stack at x (um)
     - current (uA)
   * - 2.47
     - 65
   * - 7.87
     - 56
   * - 13.27
     - 46
   * - 18.67
     - 20
   * - elsewhere on the rail
     - 1 to 10

The grid is therefore left as it is. ``flow/tile/spread.tcl`` runs after the
second ECO round. It estimates each cell's clock power in STA with the data
inputs held still (about 0.8 of the power-virus figure, 193 cells at 5 uW or
more), gives every rail section between two M5 straps a budget of 12 uW and
every mesh cell of M5 and M6 straps 40 uW, and moves a cell out of each
section or mesh over budget to the nearest legal free place that keeps all
its sections within budget, within 20 rows and 15 um. The moved cells' nets
are rerouted incrementally. It moved 21 cells, none by more than 4.1 um, and
rerouted 31 nets. The detailed route took 1 h 25 min at 4 threads (18.4 GB).

.. list-table::
   :header-rows: 1

   * - figure
     - eco2
     - spread
   * - IR drop VDD (sign-off)
     - 0.42% (2.94 mV)
     - 0.16% (1.09 mV)
   * - IR drop VSS (sign-off)
     - 0.33% (2.34 mV)
     - 0.17% (1.20 mV)
   * - setup at SS, extracted (ps)
     - +8.09
     - +7.43
   * - hold at FF, extracted (ps)
     - +15.68
     - +14.53
   * - router violations
     - 0
     - 0

The figures come from sign-off runs with ``--only power,ir``, ``--only
placement,grid,routing,antenna,slack`` and ``--only
drc,lvs,electrical,clocks`` on a copy of the configuration that named this
layout. Every check passed, and ``ir`` reported only that the two pending IR
rows no longer cover a failure (they are now removed). The worst drop is now at (43.9, 67.2) um on VDD and at
the east die edge on VSS, both unchanged from before. The function checks
(gatesim, equivalence) did not run on this netlist, and the partition's
full sign-off run has to be repeated. The stage's run stopped on its last
line, the electrical report, after the database and SPEF were written
(invalid command name on the report file). The report is now wrapped in a
catch, and that part of the script has not run since.
