Engine synthesis: arrays taken for memories
===========================================

The first synthesis of ``deser_engine`` at the real clock (1176 ps, slow
corner, slang front end) stopped in Yosys's final check:

.. code-block:: text

   Warning: Cell deser_engine.u_window.slot_data is an unmapped internal cell of type $mem_v2.
   Warning: Cell deser_engine.u_completion.entry_record is an unmapped internal cell of type $mem_v2.
   ...
   ERROR: Found 9 problems in 'check -assert'.

Cause
-----

The slang front end treats every unpacked array as a memory candidate. The
hazard window and the completion queue hold per-slot registers and publish
them through arrays written by continuous assignments in a generate loop
(``assign slot_data[slot] = data_q``). Slang turned each such array into a
``$mem_v2`` cell whose contents come from init ports driven by signals.
``memory_map`` cannot map an init port that is not constant, so nine arrays
stayed unmapped. Running the synthesis script by hand on the canonical RTLIL
listed 29 arrays as memories before ``memory_map`` and the same nine after it.

Fix
---

The engine's memories are the kit macros, instantiated through the wrappers,
so no array needs to be inferred as a memory. Both levels now pass
``--no-implicit-memories`` to slang (``SYNTH_SLANG_ARGS`` in
``flow/*/config.mk``), and every array becomes flops or wires.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Cells
     - Area (um2)
   * - Implicit memories
     - failed in ``check -assert``
     - none written
     -
   * - ``--no-implicit-memories``
     - netlist written
     - 71,408 (13,045 flops)
     - 13,062, of which 3,839 macros

The RTL at both runs was an early version of the engine, so the cell count
is not yet the engine's final size.
