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

For each changed endpoint, the trial's cone is walked back from the endpoint. A trial net whose pattern signature matches a base net is taken from the base (the nearest such net to the load), once the pair is proved equal. Only the rest of the cone is new logic. It is mapped onto the spare kinds by synthesis with a library that holds only those cells, and each mapped gate takes the free spare of its kind nearest to the middle of what it connects. A pass of swaps between spares of a kind then shortens the patch's nets. A new register takes the nearest free spare flop; its clock pin joins the nearest ungated leaf net of its domain's tree that has fewer than eight loads, its reset joins a base net that carries the trial register's reset, and an enable that synthesis would have put on a clock gate is folded into its data input. Base gates that lose all their loads keep their place, and their outputs are disconnected.

Before any edit is written, the patched base netlist is simulated against the trial on the same patterns at every endpoint, and every changed endpoint is proved equal. The stage stops with a message if a spare kind runs out, if a strap bit reads both or neither of its cells, if a changed endpoint is of a kind that it does not patch, or if a register would have to change its clock.

Revision straps are handled before the comparison. A strap bit whose value differs between base and trial moves its loads from one tie cell of the pair to the other.

Checks
------

``make eco-test`` runs the derivation on two small netlists in ``tests/cases`` that it must refuse: a trial that needs a spare kind the base lacks (``eco_trial_kind.v``) and a strap net driven by both its cells (``eco_trial_strap.v``). Both are seen to fail with the expected message.

On the patched layout, the trial's sign-off runs ``frozen`` (``base_layers``, ``pins`` and ``outline`` against the base's DEF, with Metal1 to Metal5 and Via1 to Via4 open to change), ``equiv`` against the trial's synthesized netlist, ``rtl`` against the trial's sources, ``structure``, ``crossings``, ``routing``, ``grid``, ``antenna``, ``drc``, ``lvs``, and the timing groups in both modes at every corner. No ``except`` entry is needed. The locked testbench runs as ``bench`` and may fail only where the trial changes the function.
