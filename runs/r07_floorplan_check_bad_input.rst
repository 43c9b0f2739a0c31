Floorplan and scan check on a bad input
=======================================

``scripts/check_floorplan.tcl`` holds a placed level to the floorplan and
scan targets: utilization and aspect at the floorplan, keep-outs around the
macros and over the southeast quarter, pin sides, macro orientation,
channels between engines, routing layers, and scan flops with their scan
enables. It was run on a known bad database, kept as
``tests/floorplan/turned_macro.tcl`` (``make check-floorplan-bad``), which
turns the first parse-state macro of the placed engine to MY in place, so
that its M4 pins face the core's east edge instead of the logic.

.. code-block:: text

   turned u_parse_hi.u_macro to MY, its pins now on the core's east edge
   check: FAIL orientation: every SRAM's pin edge faces the logic {u_parse_hi.u_macro (MY)}
   check: 11 passed, 1 failed

The script exited with 1. On the database as placed, the same checks pass:

.. code-block:: text

   check: pass orientation: every SRAM's pin edge faces the logic
   check: 14 passed, 0 failed

The first version of the bad input set the orientation before the location,
and OpenROAD then moved the macro left by its own width, so its pins faced
logic again. The check did fail, but on the keep-outs (the macro had left
its blockage, and 1,014 cells sat in its new halo), not on the orientation.
The bad input now restores the macro's corner after turning it.

Not checked yet: chain lengths, chain domains and the order of chains,
since no chain is stitched at placement. The script says so in a note
rather than passing the item.
