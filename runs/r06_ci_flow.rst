Continuous integration's flow part
==================================

``make ci-flow`` was run once from the build tree left by earlier runs,
with the engine RTL as it stood then (77,070 synthesized cells, 14,904
flops, 298 clock gates). It synthesizes the engine, takes it through the
floorplan, grid, scan swap and global placement, runs the flow's checks and
the floorplan and scan check, writes the engine's abstract from global
placement, synthesizes the top against it, and runs signoff's early checks
on the engine's database and on the top's netlist.

Flow checks on the engine after global placement:

.. code-block:: text

   ci: pass check_setup is clean
   ci: pass 8 macros are fixed, inside the core, on the grid and apart
   ci: pass VDD reaches every supply pin
   ci: pass VSS reaches every supply pin
   check: note cells are not legalized yet, so 317 cells inside a macro halo are not judged
   check: 12 passed, 0 failed

Two faults showed on the way.

The floorplan and scan check first failed on 317 cells inside macro halos.
After global placement the cells are not yet legal and may overlap the
halos' blockages, so the check now leaves that item to the legalized
database when ``LEGALIZED=0`` is given. The same run also spent over six
minutes tracing every scan enable back through the unbuffered 15,000-load
``scan_en`` net, once for each flop; the trace is now kept per net.

Signoff's early run passed on the engine and failed on the top:

.. code-block:: text

   PASS  placement    2 of 2 items passed, 24 s
   PASS  exceptions   3 of 3 items passed, 250 s
   PASS  constrained  19 of 19 items passed, 251 s
   PASS  sdc          20 of 20 items passed, 252 s
   SIGNOFF PARTIAL deser_engine (not signed off)

   error run: corner TT: there is no file build/flow/deser_engine/deser_engine_typical.lib
   SIGNOFF FAIL hessonite_deser (not signed off): 1 passed; failed: sdc, constrained, exceptions

The top's configuration names the engine's views at all three corners,
and the abstract stage wrote only the slow one. It now writes the typical
and fast models too, each in a session of its own.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - Engine synthesis
     - 8 min
   * - Floorplan, grid and scan swap
     - 3 min
   * - Global placement
     - 8 min
   * - Flow checks and the floorplan check
     - 4 min
   * - Abstract and top synthesis
     - 5 min
   * - Signoff early, engine
     - 5 min

The whole part takes over half an hour, against the 20 minutes that CI
aims at for everything; the engine's synthesis and global placement are most
of it.
