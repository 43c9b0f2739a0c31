Engine global placement: timing-driven mode too slow at this size
=================================================================

Global placement of ``deser_engine`` (about 85,000 instances after the scan
swap, taps and port buffers) first ran in OpenROAD's timing-driven mode. At
its first timing pass, at an overflow of 0.635, the placer keeps the
resizer's changes and rebuffers every driver:

.. code-block:: text

   [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
   [INFO GPL-0101]    Iter: 274, overflow: 0.635, keep resize changes at: 1, HPWL: 412897763
        0 |     +0.0% |       0 |        0 |     64960
     6400 |     -0.2% |    1390 |      772 |     58560
     ...
    38400 |     +0.4% |    4839 |     4571 |     26560

After 25 minutes it had worked through 38,400 of 64,960 pins of the first of
two passes. With ``-keep_resize_below_overflow 0`` the passes are virtual,
but the same rebuffering ran as slowly and was stopped too.

Fix
---

Global placement now runs for wire length and routability alone, and timing
is left to the repair stage that follows (``flow/common/place.tcl``).

.. list-table::
   :header-rows: 1

   * - Mode
     - Time
     - Overflow
     - HPWL (um)
   * - Timing-driven, changes kept
     - stopped after 25 min in pass 1 of 2
     - 0.635 at the stop
     - 4.13e5 at the stop
   * - Timing-driven, virtual
     - stopped after 6 min in pass 1 of 2
     -
     -
   * - Routability only
     - 7 min
     - 0.10 (the stop criterion)
     - 4.32e5

The placer reported a minimum feasible density of 0.70 against the target
0.60: the cells with their one-site padding fill 70% of the area left by the
macros and their halos, although cells, taps and macros fill 54% of the core.
It raised the target itself. Timing-driven placement was not compared
afterwards, so its effect on the placed slack is not known.
