Metal-only ECO stage
====================

Release 1.3 is the base for later functional fixes. Its base layers (wells, diffusion, poly, contacts and every cell in its place, fill included) stay as they are, and a fix changes only the routing layers Metal1 to Metal5 and their vias. The base holds 2,331 spare cells for this (doc/floorplan.rst, Spare cells) and eight revision straps that set the low byte of ``ID`` (doc/floorplan.rst, Revision straps).

A fix is written as a patch of the RTL in ``eco/NAME.patch`` and runs through the stage as ``make eco-NAME``. ``make eco-signoff-NAME`` then runs the sign-off command on the patched layout with the trial's own configuration ``signoff/eco_NAME.toml``, which carries the release configuration's limits, port budgets and crossing schemes, a ``[frozen]`` table that starts from the base's DEF, and the trial's own design description and netlists. The base is ``build/layout`` unless ``ECO_BASE`` names another finished layout.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Script
     - What it does
   * - Patched sources
     - ``flow/metal_eco.mk``
     - copies ``rtl/`` to ``build/eco/NAME/rtl`` and applies the patch; the design description is the project's with the copied sources (``flow/eco_design.py``)
   * - Synthesis
     - ``tools/tools.mk``
     - synthesizes the copy with the release script and settings into ``build/eco/NAME/synth``
   * - Patch derivation
     - ``flow/eco_patch.py``, ``flow/eco_logic.py``
     - compares every endpoint of the base's layout netlist with the trial's netlist and derives the patch from the changed registers' fan-in cones
   * - Spare mapping
     - ``flow/eco_patch.py``
     - maps the new logic onto the spare kinds, picks the nearest free spare of each kind, rewires revision straps, and connects a new flop's clock to a leaf of its domain's tree
   * - Edits and routing
     - ``flow/metal_eco.tcl``
     - applies the edits to the base's routed database, destroys the wires of the touched nets only, routes them incrementally, repeats routing of any net with an antenna violation, fills again and fails if a cell was added, removed or moved
   * - Timing and report
     - ``flow/eco_timing.tcl``, ``flow/eco_report.py``
     - extracts the patched layout and times every path through a touched net, then writes ``build/eco/NAME/reports/eco.txt``

Patch derivation
----------------

Registers keep their names through synthesis and layout, while gate and net names do not, and synthesis restructures the logic globally. The stage therefore compares functions, not structure. Every endpoint (a register's next state with its clock gate enables folded in, a register's reset, an SRAM input, a clock gate enable) is written as a function of the leaves that both netlists share: register outputs, input ports, SRAM outputs and revision straps. 1,024 random patterns, a quarter of them mostly low and a quarter mostly high, separate the changed endpoints. Endpoints that the patterns find equal are then proved equal by the equivalence checker, on two gate-level netlists of the cones (the trial's and the base's) with the same leaf inputs, and an endpoint that is not proved counts as changed.

For each changed endpoint, the trial's cone is walked back from the endpoint. A trial net whose pattern signature matches a base net is taken from the base (the nearest such net to the load), once the pair is proved equal. Only base nets that drive fewer than eight loads, the library's fanout limit, are taken, and a register output at the limit is read from a buffered copy where one exists. Only the rest of the cone is new logic. It is mapped onto the spare kinds by synthesis with a library that holds only those cells, and each mapped gate takes the free spare of its kind nearest to the middle of what it connects. A pass of swaps between spares of a kind then shortens the patch's nets. A new register takes the nearest free spare flop; its clock pin joins the nearest ungated leaf net of its domain's tree that has fewer than eight loads, its reset joins a base net that carries the trial register's reset, and an enable that synthesis would have put on a clock gate is folded into its data input. A base net that the patch would still load past eight hands its new loads to a spare buffer. Base gates that lose all their loads keep their place, and their outputs are disconnected.

Before any edit is written, the patched base netlist is simulated against the trial on the same patterns at every endpoint, and every changed endpoint is proved equal. The stage stops with a message if a spare kind runs out, if a strap bit reads both or neither of its cells, if a changed endpoint is of a kind that it does not patch, if a register would have to change its clock, or if a net already at the fanout limit would take another load.

Revision straps are handled before the comparison. A strap bit whose value differs between base and trial moves its loads from one tie cell of the pair to the other.

Checks
------

``make eco-test`` runs the derivation on small netlists in ``tests/cases``, three that it must refuse: a trial that needs a spare kind the base lacks (``eco_trial_kind.v``), a strap net driven by both its cells (``eco_trial_strap.v``), and a new gate on an input that already drives eight loads (``eco_trial_fanout.v`` on ``eco_fanout_base.v``). All three are seen to fail with the expected message. A fourth case must pass: two new gates read an input that drives seven loads (``eco_trial_buffer.v`` on ``eco_buffer_base.v``), so the derivation must hand both new loads to a spare buffer and prove the patched netlist equal to the trial. Its check (``--expect-spare``) asks that a spare serve as the buffer for that input. It passes, with the input left at eight loads (seven inverters and the buffer), and the check was seen to fail when it asked for a buffer on another net.

On the patched layout, the trial's sign-off runs ``frozen`` (``base_layers``, ``pins`` and ``outline`` against the base's DEF, and the supply layers TopMetal1 and TopMetal2 with their vias unchanged; Metal1 to Metal5 may change), ``equiv`` against the trial's synthesized netlist, ``rtl`` against the trial's sources, ``structure``, ``crossings``, ``routing``, ``grid``, ``antenna``, ``drc``, ``lvs``, and the timing groups in both modes at every corner. No ``except`` entry is needed. The locked testbench runs as ``bench`` and may fail only where the trial changes the function.

Core clock insertion
--------------------

A fix that hangs a flop on a leaf of ``cclk`` adds load to that leaf, so the base keeps 0.1 ns of insertion margin: at most 2.90 ns at the slow corner against the specification's 3.0 ns. ``make clock-insertion`` (``flow/clock_insertion.tcl``) times the finished layout's tree at the slow corner on the views' parasitics and splits the path to a register's clock pin into stages: the pin (the wire to the root buffer and the buffer), the root clock gate, the trunk, a register clock gate, the leaf buffers below such a gate, and the last wire.

.. list-table:: ``cclk`` arrivals by branch, layout run ``l16`` (slow corner)
   :header-rows: 1

   * - Branch
     - Sinks
     - Earliest (ns)
     - Mean (ns)
     - Latest (ns)
   * - ungated (clock controller, synchronizers)
     - 25
     - 2.662
     - 2.729
     - 2.754
   * - behind the root gate only
     - 8,127
     - 2.403
     - 2.616
     - 2.682
   * - behind a register clock gate
     - 6,072
     - 2.560
     - 2.638
     - 2.705

.. list-table:: Slowest leaf of each branch by stage, layout run ``l16`` (slow corner, ns)
   :header-rows: 1

   * - Stage
     - Ungated (``u_input_fifo.u_write_reset_sync.q``)
     - Root gate only (``u_tracker.entry[152]``)
     - Register clock gate (``u_packer.word_end[2]``)
   * - pin and root buffer
     - 0.187
     - 0.187
     - 0.187
   * - root clock gate
     - none
     - 0.217
     - 0.217
   * - trunk
     - 2.335 (17 buffers)
     - 2.076 (10 buffers)
     - 1.279 (6 buffers)
   * - register clock gate
     - none
     - none
     - 0.247
   * - leaf buffers
     - 0.227 (1)
     - 0.200 (1)
     - 0.775 (4)
   * - last wire
     - 0.004
     - 0.001
     - 0.000
   * - insertion
     - 2.754
     - 2.682
     - 2.705

The slowest register of the domain is a synchronizer on the ungated branch. Its branch holds 25 flops next to the pin, and the tree builder balances it to the gated branches with a chain of 14 small buffers (``sg13g2_buf_2`` and ``sg13g2_buf_4``, about 0.10 to 0.13 ns each) before three long stages that carry it 1.4 mm along the strip. Every gated register sits behind 2.0 to 2.3 ns of trunk, register clock gate and leaf buffers, with up to 5.8 mm of reach, so the trunk sets the insertion of the whole domain and the ungated branch follows it. On the release 1.2 layout (release run ``release14``), the same measurement found the slowest register on the same ungated branch, at 2.972 ns behind 18 balancing buffers, with 2.0 to 2.25 ns of trunk on every path. The base of release 1.3 reads 2.754 ns, 0.146 ns under the target, with no change to the tree's settings. Its layout differs from release 1.2's by the spare cells, the straps and a synthesis run of 114,300 cells against 113,968. Three layouts, each built from committed files with the same settings and measured with ``make clock-insertion``, split the drop between these:

.. list-table:: ``cclk`` insertion on three layouts (slow corner, views' parasitics)
   :header-rows: 1

   * - Layout run
     - What it holds
     - Tree levels (builder's report)
     - Buffers from the root gate to a root-gated register (registers)
     - Latest arrival (ns)
     - Mean arrival (ns)
   * - ``l12r``
     - release 1.2 (commit 4a081ef) rebuilt; its flow timing, area and utilization equal those of release 1.2's layout run ``cg3``
     - 20
     - 12 (6,605), 13 (1,512)
     - 2.972
     - 2.815
   * - ``l16n``
     - release 1.3's netlist and straps, ``SPARE_STAGE=0`` (no spare cells)
     - 20
     - 12 (8,117)
     - 2.810
     - 2.712
   * - ``l16``
     - release 1.3
     - 19
     - 11 (6,733), 12 (1,384)
     - 2.754
     - 2.626

``l12r`` repeats release 1.2's figure of 2.972 ns exactly. ``l16n`` is release 1.3's flow with ``SPARE_STAGE=0``, which passes the placement on without spares, in a build folder of its own; it is a measurement only, and its routed utilization (60.99%) is under the routed check's floor. Their rows are in runs/runs.csv. The new synthesis run and the straps gave a tree in which the 1,512 root-gated registers that sat 13 buffers deep in release 1.2 sit 12 deep, which took 0.162 ns off the latest arrival. The spare stage then took the tree one level shallower for most registers, gated or not (the builder's estimate after the tree fell from 2.716 to 2.662 ns), which took the other 0.056 ns. Neither is a setting of the tree: the builder chooses its levels from where the registers stand, and a small change of placement moved whole levels. The margin of 0.146 ns therefore rests on the builder's choice of levels for this placement, and a layout that changes placement may lose it; the trunk measure below acts on every level and is the one to take then.

What each measure would save, read from the breakdown above:

.. list-table::
   :header-rows: 1

   * - Measure
     - Acts on
     - Saving on the insertion
   * - trunk on Metal5 with ``sg13g2_buf_16`` at about 1 mm spacing
     - the 10 trunk buffers of 0.15 to 0.24 ns and 0.25 to 0.29 ns of trunk wire on every gated path
     - about 0.5 to 0.8 ns on every path, if four to five stages go; the largest and the only one that moves the whole domain
   * - register clock gates moved into the trunk's last level, beside their flops
     - the 0.775 ns of four leaf buffers below the slowest register clock gate
     - about 0.3 ns on that branch, but only 0.02 ns on the domain's latest arrival, which the root gate branch (2.682 ns) then sets
   * - larger leaf clusters
     - the last buffer (0.19 to 0.23 ns)
     - under 0.05 ns, paid for in slew at the flops
   * - no padding of the ungated branch
     - 14 balancing buffers (about 1.6 ns)
     - none allowed: the branch would arrive about 1.5 ns before the mean and break the 0.6 ns skew limit

None of these measures was built for release 1.3, because the base met the target without them. The trunk is the one to take if a later layout loses the margin.

Trial (a): revision 0x02 by straps
----------------------------------

``eco/revision_02.patch`` changes ``REVISION`` in the register file from 8'h01 to 8'h02, so that ``ID`` reads 0x7D02. It is a trial only and is not released. ``make eco-revision_02`` on the base (layout run ``l16``) derived the patch in 19 s::

    patch: 0 endpoints changed, 44115 proved equal, 2 edits, 0 spares, 2 straps rewired, 0 gates swept

.. list-table:: Straps rewired, ``build/eco/revision_02/reports/eco.txt``
   :header-rows: 1

   * - Bit
     - Value before and after
     - Loads moved
     - Cell that now gives the bit
   * - 0
     - 1 to 0
     - 1
     - ``u_register_file.u_revision_bit0.u_low``
   * - 1
     - 0 to 1
     - 1
     - ``u_register_file.u_revision_bit1.u_high``

The router destroyed and rerouted four nets (the two strap nets that gained a load and the two that lost one) with no DRC or antenna violation, and the fill stage placed no cell. The touched paths read from the register file's read data: setup +41.678 ns at the slow corner and hold +0.540 ns at the fast corner in both modes. The two strap nets that lost their load start no timed path.

The trial's sign-off, run ``eco_revision_02`` (``make eco-signoff-revision_02 ECO_SIGNOFF_JOBS=3``), passed 18 of its 19 checks::

    PASS  frozen       7 of 7 items passed, 644 s
    PASS  equiv        6 of 6 items passed, 302 s
    PASS  rtl          7 of 7 items passed, 2989 s
    PASS  drc          3 of 3 items passed, 2388 s
    PASS  lvs          11 of 11 items passed, 2606 s
    PASS  antenna      1 of 1 items passed, 457 s
    PASS  slack        42 of 42 items passed, 1019 s
    FAIL  bench        16 of 18 items passed, 810 s
            fail run/test=reset_each: ... FAIL register_reset_value: address 0x00 read 0x7d02 error 0, expected 0x7d01
            fail run/test=registers: ... FAIL register_reset_value: address 0x00 read 0x7d02 error 0, expected 0x7d01
    SIGNOFF FAIL eco_revision_02 (not signed off): 18 passed; failed: bench

Structure, crossings, routing, grid, corners, parasitics, electrical, clocks, SDC, constrained and exceptions passed too. The frozen check counted no cell added, removed, resized or moved, and four nets rerouted. Timing equals the base's (setup +0.561 ns at the slow corner, hold +0.134 ns at the fast corner). The locked testbench fails only in the two runs that read ``ID`` after reset, because the trial changes exactly that value. The unit testbenches on the trial's patched sources (``make eco-units-revision_02``) fail likewise only where they read ``ID``: the three runs of the register file bench, whose first access after reset expects 0x7D01, while the other 19 runs pass. An earlier run of the same trial failed ``frozen`` because the configuration listed Metal1 to Metal5 under ``layers``, which holds the layers it names. The entry now holds the supply layers, and the rerun above passed.

Trial (b): a control change with a new core flop
------------------------------------------------

``eco/previous_status.patch`` changes the packer, a control unit on ``cclk``. Bits 7 and 6 of the status word in a frame's header (word 3) are always zero in release 1.3, because overrun and saturation are known only at the final status. The trial sets header bit 6 when the previous frame's final status was not zero. A new register, ``u_core_domain.u_packer.previous_flagged``, with the core domain's asynchronous reset, loads the OR of the 16 final status bits when the trailer is loaded, and the header's status word takes it in bit 6. It is a trial only and is not released.

``make eco-previous_status`` derived the patch in 25 s::

    patch: 3 endpoints changed, 44114 proved equal, 77 edits, 25 spares, 0 straps rewired, 1 gates swept

The changed endpoints are the new register's next state and its reset, and the register that holds bit 6 of the header word in the packer's output buffer (``u_packer.words[1][6]``). Synthesis of the trial's RTL gave their cones, and after the base nets that carry the same functions were taken out, 24 gates remained. They were mapped onto 12 ``sg13g2_nor2_1``, 5 ``sg13g2_nand2_1``, 4 ``sg13g2_inv_1``, 2 ``sg13g2_a21oi_1`` and one ``sg13g2_o21ai_1``, all spares of clusters over the packer and the output FIFO control (x from 3,270 to 3,664 um). The new register took ``spare_c173_flop`` at (3,552.96, 370.44) um. Its clock joined ``clknet_leaf_748__000734_``, a leaf of the core tree behind the root clock gate, and its reset joined the core domain's synchronized reset. Synthesis of the trial kept the register's load enable as logic in its data input, on the root-gated clock, so the spare flop needs no register clock gate. The old gate that drove bit 6 of the header word lost its load, so its output was disconnected and the cell stays in place. The farthest load of a used spare lies 366 um away, and the median 174 um.

The router destroyed and rerouted 67 nets with no DRC or antenna violation, and the fill stage placed no cell. The worst touched paths, in ``build/eco/previous_status/reports/eco.txt``, are other paths that share a reused base net, not the patch's own:

.. list-table:: Worst path through a touched net
   :header-rows: 1

   * - Check
     - Slow corner (ns)
     - Fast corner (ns)
   * - setup, functional
     - +0.792
     - +4.838
   * - hold, functional
     - +0.468
     - +0.153
   * - setup, shift
     - +32.360
     - +35.923
   * - hold, shift
     - +0.468
     - +0.153

A first run of this trial, before the stage knew the library's fanout limit, reused two base nets that already drove eight loads (the outputs of ``fanout27308`` and ``rebuffer68394``), and the sign-off electrical check failed both at nine loads. The stage now reuses only nets with room for a load, hands new loads to a spare buffer where a net would still pass eight, and stops on a net that is already at the limit (``make eco-test``). The trial then reused ``fanout27025`` and ``rebuffer68393``, which carry the same functions.

The trial's sign-off, run ``eco_previous_status`` (``make eco-signoff-previous_status ECO_SIGNOFF_JOBS=3``), passed all 19 of its checks::

    PASS  frozen       7 of 7 items passed, 723 s
    PASS  equiv        6 of 6 items passed, 495 s
    PASS  rtl          7 of 7 items passed, 3607 s
    PASS  drc          3 of 3 items passed, 2439 s
    PASS  lvs          11 of 11 items passed, 2574 s
    PASS  antenna      1 of 1 items passed, 493 s
    PASS  electrical   19 of 19 items passed, 2778 s
    PASS  slack        42 of 42 items passed, 2783 s
    PASS  clocks       28 of 28 items passed, 3392 s
    PASS  bench        18 of 18 items passed, 904 s
    SIGNOFF PARTIAL eco_previous_status (not signed off): 19 passed; not run: lock, design, coverage, ...

Structure, crossings, routing, grid, corners, parasitics, SDC, constrained and exceptions passed too. The frozen check counted no cell added, removed, resized or moved, and 68 nets rerouted, one more than the stage's list of touched nets. Setup is +0.561 ns at the slow corner and hold +0.134 ns at the fast corner, those of the base within 0.03 ps. The clocks check passed with the new flop on its leaf, and the equivalence check proved the patched netlist equal to the trial's synthesized netlist, with the new register under its spare's name.

The locked testbench passed all 18 runs, so it does not see the change. Its frame checks read header bits 3 to 0, 4, 5 and 15 to 8 and leave bits 7 and 6 alone, and the vector run, which compares every word of its frames, passed as well, so none of its frames follows one with a non-zero final status. The unit testbenches do read the bit. On the trial's patched sources (``make eco-units-previous_status``) the core domain bench, which checks every header word against its own model, fails with six errors, each a header whose bit 6 is set after a frame with a non-zero final status (for example ``0130004f`` where ``0130000f`` is expected), and the other 21 runs pass. So a fix of this kind is seen by ``make units`` on its RTL, though not by the locked testbench on the patched layout.

An earlier start of this sign-off was stopped by the kernel's out-of-memory handler while the release run shared the machine, after four checks had passed. Its processes had been given a raised OOM score so that the release run would be kept, and the run above was started again afterwards.

Summary
-------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Spares used
     - Nets rerouted
     - Sign-off run
     - Result
   * - (a) ``revision_02``
     - ``ID`` low byte 0x01 to 0x02 by straps
     - none, two straps rewired
     - 4
     - ``eco_revision_02``
     - 18 of 19 checks pass; ``bench`` fails in the two runs that read ``ID``, which the trial changes, as do the three register file unit runs
   * - (b) ``previous_status``
     - header status bit 6 from a new core flop
     - 24 gates and one flop
     - 67 (68 by the frozen check)
     - ``eco_previous_status``
     - 19 of 19 checks pass; the locked testbench does not read the changed bit, and the core domain unit bench fails on it

Both trials ran on the base of release 1.3 (layout run ``l16``, identical to release run ``release15``), and neither is released. ``make eco-revision_02 eco-previous_status`` on a clean build of the same commit gave the same edits and the same patched DEF files.

Release 1.4
-----------

The trial configurations now name the kit's standard-cell and SRAM Liberty at every corner and time the capture mode, and the stage's timing report (``reports/touched_slack.tsv``) times the touched nets in ``capture`` beside ``func`` and ``shift``. Trial (b) was run again on a rebuild of the base from release 1.4's files (layout ``layout_r22``, whose DEF equals release 1.3's) and signed off as run ``eco_previous_status`` with the testbench of that commit, which did not yet read header bits 7 and 6. All 19 checks passed in the three modes, with setup +0.400 ns at the slow corner and hold +0.128 ns at the fast corner, the base's figures on that Liberty. Its worst touched paths in capture mode were +32.360 ns of setup at the slow corner and +0.153 ns of hold at the fast corner, as in the other two modes for hold.

The testbench of release 1.4 compares every header bit with its model. The sign-off bench of each trial configuration was run with it on the trials' sources of release 1.4 (``--only bench``, runs ``eco_bench_b`` and ``eco_bench_a``). Trial (b) fails nine of the twelve runs on ``header_zero_bits`` (for example ``header status 0x0040`` in ``reset_each``), so a fix of this kind is now seen by the testbench itself (doc/design_review.rst, case R3-10). Trial (a) fails only ``reset_each`` and ``registers``, on ``register_reset_value`` (``read 0x7d02 ... expected 0x7d01``), the two runs that read ``ID``, as with the testbench of release 1.3. Only trial (b) was signed off again.
