tile-synth-1: first synthesis of the partition
=============================================

The first synthesis at ``SLOTS`` = 16 stopped in ``check -assert`` with
seven unmapped memories:

.. code-block:: text

   Warning: Cell tile_reorder$manor_tile.u_reorder.entry_time is an unmapped internal cell of type $mem_v2.
   Warning: Cell tile_reorder$manor_tile.u_reorder.entry_word is an unmapped internal cell of type $mem_v2.
   ERROR: Found 7 problems in 'check -assert'.

The slang frontend makes a memory of every unpacked array. ``memory_dff``
then merged the per-entry registers into 32 write ports, each on its own
gated clock, and ``memory_map`` leaves such a memory as it is. The partition
holds no RAM, so the frontend now runs with ``--no-implicit-memories`` and
every array stays flops.

The netlist then mapped, with RVT and LVT allowed and the adder map and the
generic ABC pass left out:

.. list-table::
   :header-rows: 1

   * - figure
     - specification's estimate
     - synthesis
   * - cells
     - 26,000
     - 55,298
   * - flops
     -
     - 8,702
   * - cell area
     - 3,300 um2 (5,700 um2 core at 58%)
     - 7,571 um2
   * - LVT share
     -
     - 24%, no SLVT

.. list-table:: Cells by unit
   :header-rows: 1

   * - unit
     - plan
     - synthesis
   * - ``tile_cluster``
     - 14,000
     - 27,500 (16 slots of about 750 to 1,000 cells, queue 1,630, sum 1,690)
   * - ``tile_reorder``
     - 5,000
     - 14,650 (32 entries)
   * - ``tile_close``
     - 3,500
     - 10,300
   * - ``tile_correct``
     - 2,000
     - 1,330
   * - ``tile_front``
     - 1,500
     - 540
   * - ``tile_status``
     - 500
     - 700

The partition is more than twice its estimate, which is still inside the
limit of 52,000 cells times 1.5 for the synthesised netlist. At 58% the core
grows from the plan's 60 x 96 um to about 94 x 151 um, so the column pitch of
the top cannot stay at 92 um. The unit counts come from the placed database
(cells whose names start with the unit's instance).

A later synthesis of the revised RTL (tile-synth-2) gave 47,046 cells, 7,592
flops and 6,491 um2, which sets the core at 87.3 x 139.3 um.
