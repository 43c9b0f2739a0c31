Top: registered AXI ready, lanes on the bump row, engine 3's scan pins
======================================================================

Three changes to the top, placed together in the main build at 8 threads
against the engine views written from r21's global route.

AXI write master
----------------

In r20 all 11 failing endpoints ran from ``m_axi_wready`` (590 ps outside)
through the master's count of free entries into the write combiner's
eviction handshake. Each ready input now goes into a flip-flop, and besides
that only into its own channel's output register (the valid flop's D input
through one gate, and the payload's clock-gate enable), as in a skid buffer.
Each channel holds four lines, the output register and three spares, up from
three, and ``line_space`` comes from registers alone. The extra entry covers
the cycle in which the registered ready is not yet seen.

.. list-table::
   :header-rows: 1

   * - Path
     - Slack after the change (placed, SS)
   * - ``m_axi_wready`` to the data clock-gate enable
     - +134 ps
   * - ``m_axi_wready`` to ``wvalid``
     - +202 ps
   * - ``m_axi_awready`` to the address clock-gate enable
     - +288 ps
   * - ``u_combiner.evict_ready`` (worst)
     - +342 ps

These slacks are from a placement of the new RTL with the old floorplan in
a separate build at 3 threads (-48.9 ps WNS there). Synthesis grows by 773
cells to 34,977, 625 of them flip-flops of the two added spares. The bench
passes all 12 runs with the workload at 0.9076 items per cycle (below), and
the top's mutants still pass at 26 of 30 and 14 of 20.

Bench length
------------

The twelve runs took 52 s together. ``model/gen_cases.py`` now sends fewer
rounds in each run (120,937 core cycles in all before, 104,086 after), with
every check kept. The runs now take 45 s in the sign-off bench (r21's
function runs), still over the 40 s of the specification. The workload's
measuring window is 2,900 cycles, and its rate is 0.9076 (0.9147 with the
longer run on the same RTL). Sign-off builds the bench with its own
Verilator options, and a profile puts 96% of the time in the design's
evaluation, about 0.4 ms a core cycle.

Lanes on the bump row
---------------------

The static drop at 1.25 times peak was 4.28% VDD and 4.46% VSS on this
netlist with the lanes along the notch's edge (estimate on the placed
database). The lanes now stand on the first bump row above the notch,
y = 275 um, each pair centred between a VDD and a VSS bump:

.. list-table::
   :header-rows: 1

   * - Rail
     - Lanes along the notch
     - Lanes on the bump row
     - Limit
   * - VDD
     - 26.95 mV (4.28%)
     - 16.39 mV (2.60%), lane 6
     - 14.2 mV (2.25%)
   * - VSS
     - 28.12 mV (4.46%)
     - 18.25 mV (2.90%), lane 7
     - 14.2 mV (2.25%)

Both rails are still over the limit. A trial grid with M8 at 2 um on a 6 um
pitch and wide M6 and M7 straps near the lanes lowered the lanes to 12.9 and
14.5 mV but raised cells inside the widened area to 54 mV, and was dropped;
its cause was not found. These figures come from placements in a separate
build (RTL before the AXI change) and rest on the typical-only SRAM views.
The channel check passes (11.976, 11.976 and 11.988 um).

Placement
---------

.. code-block:: text

   synthesis: 34,977 cells
   5_place_repaired: setup WNS -291.1 ps, TNS -4200.7 ps, hold WNS 12.4 ps (SS)
   5_place: setup WNS -7.1 ps, TNS -14.4 ps, hold WNS 12.4 ps (SS)
   place: 40615 cells, 7067 um2; SLVT 10.4%, LVT 37.6%, RVT 52.0%

A first placement with the scan pins as before gave -150.5 ps, TNS
-1,163 ps. Every failing endpoint was a ``scan_out`` port in the functional
mode, 16 of them, 13 from engine 3's chains 60 to 79 (worst ``scan_out[79]``
at -150.5 ps): engine 3 is mirrored, so its scan pins face the band, and its
scan_out wires ran to the west edge through the channels. The pins of chains
60 to 79 now stand on the north edge from 247.2 to 327.2 um, and the second
placement above fails at three endpoints only, ``scan_out[16]`` and
``scan_out[19]`` at -7.1 ps and ``scan_out[17]`` at -0.1 ps, all from
engine 0's chains on the west edge. The worst own paths left are from
``rst_n`` to the ``s_axis_engine_ready`` outputs (+3.4 to +5.4 ps).

The floorplan check now takes chains 60 to 79 on the north edge, between
48% and 72% of its length, and the other scan pins on the west edge.
On the stitched database of this run the check passes at 21 items (737
pins on the west side, 40 on the north side). On the first placement, with
chains 60 to 79 still on the west edge, it fails as it should:

.. code-block:: text

   check: FAIL pins: 40 of {scan_in\[[67]?\]} {scan_out\[[67]?\]} on the north side
     between 48% and 72% {scan_in[60]} {scan_in[61]} {scan_in[62]} {scan_in[63]}
   check: 16 passed, 1 failed

A first version of the new patterns, written as a braced list, lost its
backslashes and matched the wrong ports; that run counted 20 pins on the
north side and failed on ``scan_in[0]``, and the patterns are now built
with ``list``.
