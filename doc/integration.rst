Integration notes
=================

hessonite-deser is an L-shaped hard block, and your chip places two of them,
one for each 400 GbE port. Its outline is the bounding box less a southeast
quarter, which is held by the packet-crypto block. The outline follows the
engine's size, which follows its cell count, so it moves with the RTL until
RTL freeze. The figures below are from the floorplan of the frozen RTL
(run r26); the plan's first estimate was about 360 × 335 µm.

Outline
-------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Item
     - Value
   * - Bounding box
     - 483.246 × 453.060 µm
   * - Notch for the packet-crypto block
     - x 237.396 to 483.246, y 0 to 226.530 µm from the box's southwest corner (r35; 226.430 µm in the current floorplan)
   * - Block area
     - 163,247 µm²
   * - Signal layers
     - M1 to M7
   * - Power-only layers
     - M8 and M9
   * - Orientation
     - R0, with the notch at the southeast

The notch's west edge may move east by up to 3 µm while the column beside it
is settled (the specification, section Floorplan). Keep your own routing off
the block on every layer, since its M8 and M9 carry its power grid straight
from the bumps.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 20 45 10 25

   * - Edge
     - Ports
     - Pins
     - Average pitch
   * - West (453.1 µm)
     - ``s_axis_*`` from 4.0 to 371.5 µm in three runs, with
       ``s_axis_engine_ready`` at the north end beside ``s_axis_tready``
       and ``s_axis_tvalid`` level with the middle of engine 1;
       between the runs the ``scan_in`` and ``scan_out`` pins of chains 0
       to 19 (engine 0) from 139.6 to 159.6 µm and of chains 20 to 59
       (engines 1 and 2) from 288.1 to 318.1 µm; then ``scan_en``,
       ``test_mode`` and chains 80 to 91 from 380.6 to 449.1 µm
     - 737
     - 0.54 µm, 0.50 µm, 0.38 µm, 2.63 µm
   * - East, above the notch (226.5 µm)
     - ``m_axi_*`` from 230.5 to 449.1 µm, with ``m_axi_wready`` at
       351.1 µm; between them the ``scan_in`` and ``scan_out`` pins of
       chains 60 to 79 (engine 3) from 291.0 to 307.1 µm
     - 682
     - 0.31 µm, 0.40 µm
   * - North (483.2 µm)
     - ``reg_rst_n`` and ``reg_ack`` side by side, then ``reg_*``,
       ``reg_clk``, ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n`` from
       4.0 to 115.0 µm, and ``clk`` and ``rst_n`` at 237.6 and 245.6 µm
     - 91
     - 1.25 µm
   * - South and notch edges
     - none
     - 0
     -

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 15 20 20 45

   * - Clock
     - ``func``
     - ``shift``
     - Use and relation
   * - ``clk``
     - 1.176 ns (850 MHz)
     - 10 ns
     - Core, both AXI4 interfaces and memory BIST
   * - ``reg_clk``
     - 5 ns (200 MHz)
     - 10 ns
     - Asynchronous to ``clk``, any phase
   * - ``tck``
     - 20 ns
     - 20 ns
     - Asynchronous to both

No phase or frequency relation between the clocks is needed, because every
crossing is synchronized inside the block.

The block's clock tree (run r23, SS, estimated wires) brings ``clk`` to the
top's registers about 742 ps after the pin, and to each engine's clock pin
about 348 ps after it, so that the engines' registers, 399 ps further in,
see the same mean arrival. ``reg_clk`` reaches its registers after about
437 ps and ``tck`` after about 424 ps. The port budgets below count from
these mean arrivals, so your side of each interface is timed against the
same clock edge as the block's registers. These figures come before routing
and will change with it.

Resets
------

Each clock domain has its own active-low reset (``rst_n``, ``reg_rst_n``,
``trst_n``). A reset is asserted asynchronously and released inside the block
through a synchronizer. Because the flip-flops behind it reset synchronously,
the domain's clock must run while the reset is asserted, and you must hold
the reset for at least 8 cycles of that clock. ``trst_n`` needs no clock.

No order is required between the three. At power-on, assert all three, start
the clocks, and release them in any order. ``rst_n`` is also the reset of
both AXI4 interfaces, so reset the stream source and the interconnect port
with it. A register request made while ``rst_n`` alone is asserted waits and
completes after the core leaves reset. The descriptor store is not cleared
by any reset and must be loaded after power-on.

Port timing budgets
-------------------

The budgets are the share of each period that you may use outside the block,
as input and output delay. Every port is timed with a ``BUFx4_ASAP7_75t_R``
driving it and a 10 fF load.

.. list-table::
   :header-rows: 1
   :widths: 35 20 25 20

   * - Ports
     - Mode
     - Input and output delay
     - Period
   * - ``s_axis_*``
     - ``func``
     - 470 ps
     - 1,176 ps
   * - ``m_axi_*``
     - ``func``
     - 590 ps
     - 1,176 ps
   * - ``reg_*``
     - ``func``
     - 2.25 ns
     - 5 ns
   * - ``tms``, ``tdi``, ``tdo``, ``trst_n``
     - ``func``
     - 8 ns (40%)
     - 20 ns
   * - ``scan_*``
     - ``func``
     - 50% of the period
     - 1,176 ps
   * - ``scan_*``
     - ``shift``
     - 4 ns
     - 10 ns
   * - Every other port
     - ``shift``
     - 40% of the period
     - 10 ns

Bumps and power
---------------

VDD and VSS bumps sit on a 50 µm checkerboard, with sites at
(25 + 50i, 25 + 50j) µm from the block's southwest corner and VDD where
``i + j`` is even. The 40 sites over the L are used, 20 VDD and 20 VSS. Place
each block so that its site (0, 0), 25 µm in from its southwest corner, falls
on a VDD site of your bump grid.

The specification's peak load is the string-heavy workload at full rate with
every macro accessed each cycle. The macros account for 110 mW of it (84 mW
in the engines and 26 mW in the top), 157 mA at 0.7 V (estimate). The
logic's share and the block's total will be filled in from the power run.
The static drop is held to 0.6% of the supply inside an engine and 1.8% from
the bumps to the engine pins and top cells, that is 4.2 mV and 12.6 mV at
0.7 V. Together they meet 3% of nominal at 1.25 times peak power.

Ingress source
--------------

Full rate needs a source that sends each beat to an engine whose
``s_axis_engine_ready`` bit is 1 and keeps at least eight streams
interleaved on every engine. Any other order is decoded correctly, but
``s_axis_tready`` can fall while one engine's queue is full, and the beats
behind it wait. Each message starts on a new beat with its 16-byte job
header, and only its last beat may be partial.

Write master
------------

The block issues up to one 64-byte write per cycle, with ``awlen`` 0 and
``awid`` the engine number, and needs responses in issue order for each
``awid``. The throughput holds while your interconnect accepts as many
outstanding writes as its write latency in cycles. The bench's ``workload``
run must use a write latency no shorter than your interconnect's, so the
block's team needs that figure from you. SLVERR and DECERR are reported in
the job's completion record as ``WRITE_ERROR``.

Host software
-------------

The host's duties are as follows:

- Clear each output region before its jobs run, because the block writes
  only the fields that appear.
- Load the descriptor store only while every engine is disabled and idle
  (``STATUS`` bits 3:0 all 1 and bits 7:4 all 0). Stop the source from
  sending new messages to an engine before waiting for it to become idle. A
  descriptor write at any other time is refused with ``reg_err``.
- Set ``OUT_BASE`` to bits 39:28 of the block's output window. The window
  is 256 MiB, aligned to 256 MiB, with 1 MiB per stream. Give your two
  blocks different windows.
- Keep each job's output offset 16-byte aligned, and place jobs so that
  their output fits the stream's 1 MiB region. A job that would overflow it
  ends with ``REGION_OVERFLOW``.
- Disable every engine and wait for it to become idle before a BIST request,
  and load the descriptor store again after the run. Send no message from
  the BIST request until the descriptor store has been loaded again.

Hand-off views
--------------

``make views`` writes the views of both levels from their final databases
into ``build/views/deser_engine/`` and ``build/views/hessonite_deser/``.
Each folder has a README that names every file and the run that made it.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - View
     - Contents
   * - Top GDS
     - ``hessonite_deser`` with the four engines in place, each drawn exactly as in the
       engine's own GDS. An engine via that differs from the top's via of the same name
       is kept under a ``deser_engine_`` prefix.
   * - Top abstract LEF
     - Pins, VDD and VSS with every shape of the grid, and obstructions on every used
       layer over the L alone
   * - Top Liberty timing model
     - One file per corner (SS, TT, FF), timed with the engines' models of that corner
   * - Engine abstract LEF
     - Outline, pins and obstructions of ``deser_engine``
   * - Engine Liberty timing model
     - One file per corner (SS, TT, FF)
   * - Engine output arrivals
     - One file per corner, each output's early and late arrival from the
       clock port, for hold at the engine's outputs
   * - Netlists
     - Final netlists of the engine and the top
   * - SPEF
     - Engine and top, from the kit's one set of extraction rules. The top's
       folder holds both, and the engine's file serves all four copies.
   * - SDC
     - One per mode (``func`` and ``shift``) for each level
   * - IR report
     - Worst static drop and its location on each rail at 1.25 times peak
       power

The engine's LEF and Liberty files are also committed in
``views/deser_engine/``, and sign-off checks that a fresh build equals them.
The kit's macro timing views are typical only, so every timing figure
through a macro, in both levels' timing models too, rests on a 10% derate
and is an estimate.

Both timing models are written without port drivers, because your cells
drive the block's pins. Each model's clock pin carries the insertion delay
of the tree behind it, so time the models with propagated clocks. An ideal
clock takes that delay off every clock-to-output arc: on run r35's top
model at SS, ``m_axi_wdata[3]`` then reads 114 ps after the clock instead
of 963 ps. The engine's model also lists ``VDD`` and ``VSS`` as inputs of no
capacitance, which the top's netlist leaves unconnected.

The kit's technology LEF defines no OVERLAP layer, so the top's LEF gives
the bounding box as the macro's size, and the notch shows only as the
absence of pins, obstructions and supply shapes there. Allow the
packet-crypto block to overlap the macro's box in the notch. The script
that writes the LEF reads it back and fails if any shape reaches into the
notch. On run r35 it fails: VDD's rail along the first row above the notch
(M1 and M2) and the 91 via stacks on it up to M5 reach up to 17 nm into the
notch along its whole width (y 226.513 to 226.530 µm), so r35 hands over
no top LEF. The floorplan now ends the notch 0.1 µm below that row, at
y 226.430 µm, and the power grid built on it leaves no supply shape in the
notch (run r37); no final database has been built with it, so the LEF has
not yet been written.

The Liberty model gives each of the engine's outputs one clock-to-output
table, the latest arrival without derates. Your hold analysis at the
engine's outputs reads that table under its own early derate, so it sees
the outputs later than they arrive. The ``.early`` files give each output's
early, derated arrival, and the top's timing ECO pads every path that leaves
an engine by the difference. On the engine of run r34b most outputs arrive
40 to 70 ps earlier than the table at SS and 20 to 40 ps earlier at FF. A
few outputs whose earliest path is far shorter than their latest
(``desc_req_valid`` among them) arrive up to 220 ps earlier at SS. Allow the
same margin if you time the engine from its Liberty alone. The top's model
has no such file yet.

``make views-check`` reads each LEF and Liberty back in an OpenSTA or
OpenROAD session of its own and compares the models' late arrivals with
flat timing of the same netlists and SPEF, in ``func`` mode at SS, TT and
FF. The engine's model is judged at the top's loads of every engine output,
with the top's netlist timed on the engine's model and then with one copy
flat, its netlist and SPEF joined at the boundary and the other three
copies as models. Each copy is flattened in a session of its own, because
a session with all four flat passed 7.9 GB while still reading the
parasitics. The top's model is judged at each output port, in a shell that
applies the constraints' clocks, drivers, derates and loads, against the
flat run of the copy on that port's latest path. The margin is the core
clock's setup uncertainty, 35 ps, so that a model's error stays within
what the constraints already hold back.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Corner
     - Engine model, worst late difference
     - Top model, worst late difference
   * - SS
     - +32.3 ps, ``u_engine2/desc_req_row[3]``
     - −52.9 ps, ``scan_out[77]`` (through engine 3)
   * - TT
     - +19.8 ps, ``u_engine2/desc_req_row[3]``
     - −53.5 ps, ``scan_out[77]``
   * - FF
     - −16.4 ps, ``u_engine0/in_ready``
     - −53.9 ps, ``scan_out[77]``

These figures come from run r35 (estimates). A positive difference is a
model that reads later than flat timing. The engine's models pass at every
corner, and 99% of their 1,385 arrivals at each corner lie within 17 ps. The top's model
reads 1.4 to 25 ps early at the 668 ports that no engine feeds, and 37 to
54 ps early at five of engine 3's scan outputs (``scan_out[63]``, ``[67]``,
``[68]``, ``[77]`` and ``[79]``), where the check fails. Allow 54 ps at
those ports if you time the block from its model. The check is seen to
fail on a bad input: ``make views-check-bad`` scales the SS rise table of
``wc_wr_data[78]``'s clock arc by 1.2 and the check reports +93.5 ps at
``u_engine2/wc_wr_data[78]``.
