Scan chains and the shift simulation
====================================

The stitch stage and the scan shift simulation were first run on copies of
the placed databases of r13 (engine) and r14 (top), before the clock tree.
In the flow the stage now runs on the tree's database (r13), which changes
nothing in how the chains are formed.

Each clock domain is cut into equal strips, one for each chain, at right
angles to the side with the scan pins, and each chain runs out along one
half of its strip and back along the other, so that both ends lie near the
pins. A hop longer than 15 um gets a buffer at its start and one every
60 um. Ordering along a Hilbert curve cut the top's chain wire from 27.3 to
17.2 mm, but chains then ended up to 675 um from the west pins and the
functional budget of ``scan_out`` failed by 293 ps, so the strips were kept.
Neither level has a falling-edge scan flop, since the only falling-edge
flops are the TAP's, which stay off the chains.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains stitched
     - Flops
     - Length
     - Chain wire
     - Hop buffers
     - Setup WNS, placed to stitched (ps)
   * - Engine
     - 20 (``clk``)
     - 16,178
     - 808 to 809
     - 25.3 mm
     - 77
     - +2.1 to -8.3
   * - Top
     - 11 (``clk``) and 1 (``reg_clk``), 80 more through the engines
     - 9,710
     - 874 to 875, and 87
     - 27.3 mm
     - 236
     - -212.4 to -213.6

The simulation (``scripts/scan_shift.sh``) writes the stitched netlist,
builds it with Verilator on cell models read from the kit's Liberty files
(the clock gate's model is written by the script) and the project's SRAM
models, holds ``scan_en`` and ``test_mode`` at 1, and shifts alternating
bits, pairs and random bits through every chain, taking each chain's
inversions from its record.

.. code-block:: text

   SCAN SHIFT PASS: deser_engine, 20 chains, 16178 flops, 19062 bits checked
   SCAN SHIFT PASS: hessonite_deser, 92 chains, 74422 flops, 99826 bits checked

The engine's build took 614 s and the top's (with four engine netlists)
2,257 s. The simulation is zero-delay, so it checks connection, inversion,
clock gating and shift, not hold, and it tests no capture.

Bad inputs, each of which failed as intended: chain 3 bypassing its 400th
flop (439 mismatches, all on chain 3, and the floorplan check's chain
items), chain 3 run on through chain 4 with a flop clocked from ``rst_n``
(the chain items on ends, length and domain), and a placement without
``scan_out[7]`` (the stage stops and names the port).
