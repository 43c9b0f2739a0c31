Return to an evicted parent type in nesting
===========================================

Engine survivor 109 of the default mutant draw was not caught by the shortened bench of
r28. It removes the refill wait of a submessage end:

.. code-block:: text

   note: survivor 109 (control): rtl/engine/engine_field.sv:448: the case match for
         'if (!hit) begin' stuck at 0, in the logic of u_pipeline.u_field.refill_wait

Cause
-----

A submessage end looks up the parent's type entry, whose highest field number the parent
needs for its next fields. No return in the bench ever missed in the descriptor cache. The
set is index bits 8:1, so only rows 512 entries apart share a set. The
types of ``nesting`` touch one such set twice: the type entry of ``Node`` (520) and field 2
of ``Leaf`` (1032). The two ways hold both rows, and once they are loaded no row of the set
is evicted again. The other rows of the run have sets of their own.

Fix
---

The RTL was not touched. ``nesting`` adds a type ``Branch`` at entry 8, in the same set as
those two rows, and one job on context 13 of each engine: a ``Branch`` whose field 2 is a
``Node`` that holds a ``Leaf``, and whose field 3 comes after the return. Three rows now
compete for the two ways of the set, so after the ``Leaf`` has read its field 2, the return
to the ``Node`` or the later return to the ``Branch`` misses and must wait for the refill.
The generator checks that the three entries share the set.

The mutant was run on the new cases from the mutant build of the run before the change
(``+signoff_mutant=109``). Its ``nesting`` run fails. The four ``Branch`` jobs get no record,
and the other 80 complete:

.. code-block:: text

   ERROR at cycle 50733: phase 0: 80 of 84 records after 50000 cycles
   ERROR at cycle 50733: job 80 (stream 0d offset 50000) has no record; first beat taken at 742
   checked 80 completion records and 1978 AXI writes; 6 errors, 0 notes
   BENCH FAIL

Results
-------

Both runs are ``signoff run signoff/deser_engine.toml --only lock,design,bench,mutants -j 3``
with the default seed, on a loaded machine. The seconds are the sums of the Verilator wall
times of the ten runs in the bench check.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - ``nesting`` cycles
     - 3,513
     - 3,742
   * - All runs, cycles
     - 68,759
     - 68,988
   * - All runs, seconds
     - 28.6
     - 29.2
   * - Mutants, all
     - 29 of 30; survivor 1
     - 29 of 30; survivor 1
   * - Mutants, control
     - 17 of 20; survivors 92, 94, 109
     - 18 of 20; survivors 92, 94

In the run after the change, mutant 109 hangs in ``nesting``, and no mutant survives that
was caught before. The mutant check took 766 s against 863 s. The other runs' cycles and
figures are unchanged. Not checked: coverage, gate-level
simulation of the new run, and the top's mutant draw, whose bench also reads these cases.
