# Tambourin-DPP

Tambourin-DPP is the color-flow Doppler ensemble pre-processor of a matrix-probe ASIC, hardened as one flat block, `tambourin`, in IHP SG13G2. Four beams of 14-bit RF enter at 40 MHz, are demodulated and decimated by 16 to 16-bit I/Q, and are held as ensembles of up to 16 firings by 128 gates in eight SRAMs. Three filter engines apply a regression wall filter and accumulate the lag-zero and lag-one autocorrelations of every gate, and a packer sends each ensemble as a 3,078-word frame over a 16-bit valid/ready cable. The core runs at 127.5 MHz at the slow corner, beside sample, link and register domains that are stopped and reset independently.

![Routed layout](runs/layout.png)

![Placement: SRAMs dark blue, rows pale blue, cells grey, spare clusters red, the sample region framed in blue, pins green](runs/placement.png)

Release 1.4 is signed off. Its release run `release17` (commit dd568d4, `make signoff` from a clean checkout with an empty build folder) ended **SIGNOFF PASS** in all three modes (`func`, `shift` and `capture`): every check of the sign-off command passed, or had nothing to judge (lock, frozen, rebuilt and levels, with their reasons in runs/signoff.rst), and the project's own checks passed on the same build. Release 1.4 keeps the base layers, layout and `ID` (0x7D01) of release 1.3, rebuilt byte for byte from this checkout, and signs it off with the standard cells' and SRAMs' Liberty of the installed kit, which synthesis and every layout stage read, with scan capture timed as a mode of its own and with the testbench's holes closed. The new checks found no fault in the design, so no metal fix was made. Release 1.3 holds 2,331 spare cells in 179 clusters over every domain's region (doc/floorplan.rst), the block's revision in metal straps, and a metal-only ECO stage qualified on two trial changes (runs/eco.rst).

**The base layers of release 1.3, which release 1.4 keeps, take later functional fixes by metal only.** A fix is an RTL patch in `eco/` that `make eco-NAME` synthesizes, maps onto the spares and straps, and routes on the released database in Metal1 to Metal5, and `make eco-signoff-NAME` signs off with the base layers, pins and outline frozen against the release (runs/eco.rst).

## Releases

| Version | Commit | Sign-off run | Change |
|---|---|---|---|
| 1.0 | facf529 | `release2`, SIGNOFF PASS | first release of the block and its hand-off views |
| 1.1 | 593dc59 | `release12`, SIGNOFF PASS | scan chains balanced within their domains (load 4,106 to 3,554 cycles), hold repaired to 0.1 ns after routing, the views' asynchronous pins modelled and a netlist with supplies added, extraction as sign-off's, model correlation run; RTL unchanged |
| 1.2 | 4a081ef | `release14`, SIGNOFF PASS | power 125.9 to 90.5 mW by 1,047 register clock gates inferred in synthesis (test enables on `scan_en`), the `beam_valid` buffer at its pin (model correlation within its acceptance on every port), footprint of release 1.1 held and checked; RTL unchanged |
| 1.3 | d5492e6 | `release15`, SIGNOFF PASS | 2,331 spare cells (1.10% of the cell area) and a strap per revision bit (`ID` 0x7D01), a metal-only ECO stage qualified on two trials (runs/eco.rst), `cclk` insertion 2.754 ns against the 2.90 ns kept for metal fixes, extra-rule DRC on the new geometry; RTL unchanged but for the revision straps |
| 1.4 | dd568d4 | `release17`, SIGNOFF PASS (first run `release16` on 7cd98d7) | layout of release 1.3 rebuilt byte for byte; sign-off on the kit's standard-cell and SRAM Liberty at every corner (setup +0.400 ns, hold +0.128 ns); scan capture timed as a third mode; the testbench models every header bit, checks the output FIFO rules in the RTL and at the ports, fills the output FIFO before a link reset, forgives a loss only through the next header's count, checks the dispatch of a new configuration, the input FIFO depth and the register domain after a restart, and runs in 15.8 s; every check seen to fail on a planted fault (23 entries); mutants 27 of 30 and 18 of 20, with survivors 4 and 8 proved equivalent; no design fault found |

## Targets and measured results

Every figure below comes from the release run `release17` of commit dd568d4: `make signoff` from a clean checkout with an empty build folder, which built the netlist and the layout (identical to layout run `l16` of release 1.3 in doc/integration.rst and to `release16`), ran the sign-off command with `--release` and then the project's own checks. It took 85 minutes in all (runs/signoff.rst). Sign-off read the kit's standard-cell and SRAM Liberty at every corner. Clock tree figures come from the project's clock check (`make check_clocks`), which reads every register and macro clock pin, through the register clock gates, on the views' parasitics, and utilization, root-gate and spare figures from the routed layout check (`make check_routed`).

| Target | Requirement | Measured |
|---|---|---|
| core clock `cclk` | 127.5 MHz (7.843 ns), slow corner | setup slack +0.400 ns (slow, func), +0.399 ns in the flow's final timing |
| all clocks, both corners, every mode | setup and hold met | setup +0.400 ns, hold +0.128 ns (fast) over `func`, `shift` and `capture`; in `capture` setup +4.389 ns and hold +0.128 ns (doc/integration.rst, Capture) |
| resets | recovery and removal met, both corners and every mode | met (slack check, 63 of 63 items); in `capture` recovery +9.748 ns, removal +0.163 ns |
| skew | 0.6 ns `cclk`, 0.8 ns others | 0.351, 0.106, 0.144, 0.058 ns (`cclk`, `sclk`, `lclk`, `pclk`, slow, func) |
| insertion delay | 3.0 ns `cclk` (2.90 ns kept for metal fixes), 2.7 ns others | 2.754, 1.736, 1.431, 1.811 ns (slow, func) |
| root clock gates at their clock entry | at the clock pin | 19.2, 36.8, 21.7, 20.4 um from the pin |
| power on the sustained workload | 100.0 mW at most (typical corner, functional mode, locked workload) | 91.431 mW on the kit's Liberty (release 1.3 read 90.528 mW on the command's older default copy) |
| throughput | `ensemble_cycles` at most 12,750 | 11,124 |
| restart test | passes under 50,000 core cycles, each domain reset alone five times and stopped 20 times | passes, 46,338 core cycles, with the output FIFO filled and the link reset alone while it is full, and a register read held by each register stop acknowledged within 32 cycles |
| scan load length | eight chains, none crossing a domain | 3,554 shift cycles (4 core chains of 3,553 to 3,554 flops, 2 sample chains of 2,053, link 325, register 3,343), spare flops on no chain, every register clock gate open in shift |
| hand-off views | usable at the chip top as they are | asynchronous pins without arcs, netlist with supplies, SPEF equal to sign-off's; model correlation within its acceptance on all 125 ports (runs/model_correlation.rst) |
| static IR drop | 3% per rail | 0.065% (0.779 mV) worst, on VSS, with the TopMetal1 pins held at the supply |
| size | about 105,000 cells, at most 157,500 synthesized (size check, 1.5 times the plan) | 114,300 synthesized cells (synthesis report; the sign-off size check counts 114,290), plus 2,331 spare cells added in layout |
| spare cells | about 1% of the cell area; every register within 150 um of each kind | 2,331 in 179 clusters, 28,074 um2 (1.10%); farthest register 130.5 um from its nearest `sg13g2_inv_4` |
| utilization | 62% (61% to 62.5% with spares) | 61.77% routed, spares included |
| outline and footprint | about 5:1, die at most 5,930,000 um2 (locked goal); pins and SRAMs of release 1.1 | 5,443.2 x 1,088.64 um (5.00:1, 5,925,685 um2); die, 155 pins and 10 SRAMs at release 1.1's places (footprint check) |
| revision | `ID` reads 0x7D01, low byte set by metal straps | 0x7D01 (testbench `registers` run), eight straps (doc/integration.rst) |
| metal-only ECO | a scripted stage, qualified on two trials | both trials passed frozen, equivalence with their RTL, DRC, LVS, antennas and timing in runs `eco_revision_02` and `eco_previous_status` of release 1.3; trial (b) passed the same checks again with the kit's Liberty and capture mode in run `eco_previous_status` of release 1.4 (setup +0.400 ns, hold +0.128 ns); the testbench now fails trial (b)'s sources in nine of twelve runs on the header bit that it sets, and trial (a)'s only in the two runs that read `ID` (runs `eco_bench_b` and `eco_bench_a`, runs/eco.rst) |
| coverage | 90% of lines and branches | 99.0% of lines, 98.3% of branches |
| testbench run time | under the 40 s that the sign-off command advises | 15.8 s for the twelve runs (runs/bench_speed.rst, runs/testbench.rst) |
| timing libraries | the block as built | the kit's standard-cell and SRAM Liberty in synthesis, every layout stage, the views, the ECO stage and sign-off (runs/extraction.rst) |
| mutants | the command's bars | 27 of 30 over all modules (90%, bar 85%); 18 of 20 in control logic (90%, bar 70%); survivors 4 and 8 proved equivalent (`make mutant-proofs`), 26, 95 and 99 change only timing that the specification leaves free (runs/mutants.rst) |
| DRC, LVS, routing, antennas, power, gate simulation, equivalence, crossings | pass | pass (DRC with the kit's main rules, as at a release of this size; the extra rules passed with no marker on the release 1.3 geometry in run `drc_extra16`, runs/drc_extra_rules.rst) |

## Size

The planned size is about 105,000 cells, the `cells` entry of the locked limits, and the sign-off size check fails a synthesized netlist of more than 1.5 times that, 157,500 cells. The netlist has 114,300 cells, 9% over the plan, with three filter engines and the register clock gates, which replace the enable multiplexers. The 2,331 spare cells of release 1.3 are added in layout and are not in the synthesized count. The outline is derived from the measured cell area in doc/floorplan.rst and kept, so that the block drops into the chip as before.

## Status

Closed: the specification and interface (doc/), the reference model (model/), the RTL of every unit, the top-level testbench with twelve runs that pass in the sign-off build, on the netlists and in the four-state simulator with the RTL's assertions and FIFO checks live, the restart run to the letter of the requirements (runs/restart.rst), unit testbenches, constraints for both modes, synthesis, floorplan with the sample domain held at its pin, power grid derived from the measured power, scan, clock trees with each root gate at its clock pin, layout stages timing both modes with parasitics correlated to sign-off (runs/closure.rst), routing, fill and GDS, hand-off views (`make views`) with the asynchronous pins modelled from a trace of the routed netlist, a netlist with supplies and sign-off's extraction (runs/extraction.rst), the model correlation of the views (runs/model_correlation.rst), integration notes with the spare and strap tables (doc/integration.rst), scan chains balanced within their domains (runs/scan_balance.rst), the mutant bars, register clock gating with the power breakdown and activity profile behind it (runs/power.rst, runs/power_profile.rst), the power grid derivation (runs/power_grid.rst), the footprint of release 1.1 held by a check, spare cells and revision straps in the base layers (doc/floorplan.rst), the metal-only ECO stage with its two trials (runs/eco.rst), the core insertion delay under 2.90 ns, the release run of release 1.3, sign-off on the kit's Liberty with the flow's final timing within 1 ps of it (runs/extraction.rst), scan capture as a timed mode with its protocol (doc/specification.rst, doc/integration.rst), the testbench's holes of release 1.3 (header bits 7 and 6, the output FIFO rules in the sign-off build, a full output FIFO at a link reset, the early link reset, the run time; doc/design_review.rst, cases R3-10 to R3-13 and R3-14), the dispatch test that catches mutant 0 and the proof of mutant 4 (R3-16, R3-18), the all-zero frames that misled `config_change` at five seeds of 60 (R3-17), the input FIFO depth, the register domain's data after a restart and the inputs kept off clock edges (runs/testbench.rst), and the release run of release 1.4. The project's own gate enable check was retired, because the sign-off crossings check fails an enable from another domain (runs/gate_enables.rst).

Review cases R3-5 (commit numbers after a register reset), R3-8 (committed set lost by a register reset) and R3-9 (a re-offered configuration's bank overwritten) were fixed in the RTL after freeze, each with a failing case and its test (doc/design_review.rst).

The checks added in release 1.4 found no fault in the design. The five checks that release 1.4 first listed as never seen to fail, and every check added since, have been seen to fail on a bad input. The faults check of run `release17` passed all 23 planted faults under `[[fault]]` in the release configuration (runs/restart.rst, runs/mutants.rst, runs/testbench.rst). Four more are run by hand: `drain_paced_ensemble` (a change to the testbench, which fails `drain_overlap`), `core_idle_between_ensembles` and `core_never_idle` (written after the release run had started, which fail `core_stopped_after_entries` and `core_stopped_idle`), and `input_fifo_seven_entries`, a listed miss.

Open items:

- Release 1.3 moves the mean clock arrivals that the chip balances against (`cclk` from 2.651 to 2.469 ns, `sclk` from 1.622 to 1.567 ns, `lclk` from 1.456 to 1.336 ns and `pclk` from 1.612 to 1.674 ns at the slow corner, sign-off run `s16`). The tree builder's new choice of levels, traced in runs/eco.rst, moved them. The chip top must take the new table of doc/integration.rst. On the kit's Liberty, which sign-off reads from release 1.4, each mean is 1 to 2 ps earlier than in that table's first version, and doc/integration.rst now gives the means of sign-off run `cap1`, equal to those of `release16` and `release17`.
- The core insertion delay fell from 2.972 to 2.754 ns without a change to the tree's settings. The drop was traced to the tree builder's choice of levels: with release 1.3's netlist the deepest root-gated registers sit one buffer higher (0.162 ns), and the spare cells took most registers one level higher again (0.056 ns), in layout runs `l12r`, `l16n` and `l16` (runs/eco.rst). None of the measures at the tree was built, so a later layout that moves placement may lose the margin again. The trunk is the measure to take then.
- On the kit's Liberty setup at the slow corner is +0.400 ns, on the engines' fit register, and hold at the fast corner +0.128 ns, on the write enable path of an ensemble SRAM, both above their bars of +0.30 and +0.092 ns. Release 1.3 read +0.561 and +0.134 ns on the command's older default Liberty.
- The ECO stage has been run only on the two trials. It does not move a register's clock pin to another gate, patch a change of clock gating or of a clock, or mend hold with a delay spare; any of these stops it or shows in its timing report. A patch can use only the spare kinds of the base and the flop with asynchronous reset. The spare buffer that the stage inserts at the fanout limit has been run only on the small case of `make eco-test`, not on a routed layout. The equivalence checker, when it finds differences, may stop before it has judged every pair, so the derivation ties the differing outputs and repeats, up to six passes (tools/README.rst).
- Trial (b), which sets header status bit 6, passed the testbench of release 1.3, which did not read bits 7 and 6. The testbench now models every header bit and fails the trial's sources in nine of twelve runs (run `eco_bench_b`), but the trial's patched layout has not been simulated with it.
- The router reroutes neighbours of the touched nets too, which the frozen check permits for Metal1 to Metal5. A fix that must hold other wires exactly needs the special-net method of the router notes, which the stage does not use.
- Synthesis gated the core domain only. The register file, the input FIFO storage and the sample domain, about 10 mW together, kept their enable multiplexers, and the cause inside synthesis was not found. The basis coefficient ring (14.5 mW, clocked every cycle) and the SRAM data and mask pin registers (7.4 mW) need RTL changes to be gated, which were not made, because the target was met without them (runs/power.rst).
- The sample root gate stands 36.8 um from its pin (25.5 um in release 1.1), within the routed check's 60 um reach.
- The output FIFO's write-when-full and read-when-empty rules are assertions in the RTL, which the sign-off bench evaluates on RTL. On netlists and in the mutant runs only the port checks of the `restart` run stand in, and the input FIFO drop rule is judged at the ports alone (runs/restart.rst). The frame cut with the output FIFO full in `restart` hides what happened to its ensemble after the words taken, so a drop in that ensemble is seen only when it is flagged in its header. The port checks were seen to fail on the RTL with the assertions reported but not stopping the run, and not in gate simulation.
- Three mutant survivors (26 over all modules, 95 and 99 in control logic) have neither a test nor a proof. Each changes only timing that the specification leaves free, and a proof on the ports is not possible while that timing moves (runs/mutants.rst). Their port traces in the twelve runs equal the unmutated design's, except that mutant 26 takes 288 cable words one `lclk` cycle later (`make mutant-traces`, on the mutant bench of `release16`). Mutant 0 is caught by `config_change` (`drain_before_change`). Survivor 8 is proved equivalent on its unit by the open tools, because the project's equivalence checker ended undecided on it. Survivor 4 is proved equivalent by the open tools on the link and core stop controllers, the output FIFO and the cable interface with both clocks free, under the specification's minimum reset length, because the project's equivalence checker gave no answer on that logic in func mode and cannot take the reset length. The sign-off count still takes both as survivors.
- Testbench weaknesses: the output FIFO is known full in `restart` from the engines' rate in the specification, not observed. Only the third ensemble of `restart` is judged exactly, since the resets fall in the first and the second is cut at the full FIFO. The input FIFO depth is checked in `stall` only together with the core's wake and to within the sample domain's holding stage, so a seven-entry input FIFO without the wake passes (planted fault `input_fifo_seven_entries`), while the one-entry FIFO now fails `stall` at seed 1. Data moving within 32 cycles of a restart is checked for the link and register domains, and is not observable at the ports for the sample and core domains. A header that keeps its lost-frame count is caught in `reset_each` alone. A configuration with as many bases as firings gives frames whose records are all zero, which check only their headers. `config_change` no longer draws one, but `register_alias` in `registers` and the sweep of `reset_transfer` still do. Stop requests and reset releases no longer change in the time step of a clock edge that samples them (runs/testbench.rst).
- The duplicates tool lists port lists, the mirrored realignment logic of the two FIFOs, repeated testbench patterns, the repeated counters of the activity monitors, the ECO test netlists (each a base and a trial that differ by a few cells) and the shared opening of the ECO stage's pin edits; they were not refactored.

## Building

The sign-off command `signoff` (version 1.6 or later) is required, with the tools listed in [tools/README.rst](tools/README.rst), which also says which tool runs each step. Everything else is built from this checkout.

| Command | Result |
|---|---|
| `make synth` | netlist `build/synth/tambourin.v` |
| `make place` | floorplan, scan, power grid and placement in `build/layout/`, then the floorplan check |
| `make route` | clock trees, routing, fill, extraction, GDS, the clock tree check and the routed layout check |
| `make placement_picture` | runs/placement.png from the detailed placement: macros, rows, cells, spare clusters, the sample region and the pins |
| `make views` | hand-off views in `build/layout/views/`: GDS, LEF abstract, Liberty at the slow and fast corners, routed netlist and netlist with supplies, SPEF at both corners, SDC of each mode, capture included (`make check_views` holds them together) |
| `make compare_spef` | the views' SPEF against the sign-off run's, within 1% of capacitance at both corners |
| `make model-correlation` | timing of a test top through the views against the routed block, by port and corner |
| `make grid-currents` | strap, rail and via stack currents and drops of the power grid derivation for a sign-off run (`SIGNOFF_RUN`) and its routed DEF (`DEF`) |
| `make power-breakdown` | power of a sign-off run by kind, by unit and by register clock gating, in `build/power/breakdown.rst` (`SIGNOFF_RUN` names the run folder, `NETLIST` the netlist of its layout) |
| `make early-placed` | sign-off of constraints on the placed layout |
| `make units` | unit testbenches |
| `make function` | sign-off of the testbench, design description and locked limits |
| `make equivalence` | equivalence of the routed netlist with the RTL |
| `make signoff` | the release sign-off on the built layout, then the project's own checks |
| `make drc-extra` | DRC of the built layout with the kit's extra rules, which a release of this size leaves out (about three hours) |
| `make liberty-probe` | worst slack of the built layout at each corner with the kit's standard-cell Liberty, which every step reads, and with the open flow platform's older copy, which sign-off read by default up to release 1.3 |
| `make clock-insertion` | the insertion delay of a clock (`INSERTION_CLOCK`, `cclk` by default) stage by stage, for its slowest, median and each branch's slowest register |
| `make eco-NAME` | the metal-only ECO of `eco/NAME.patch` on the built layout (`ECO_BASE`): patched sources, synthesis, patch, spares, routing, timing and report in `build/eco/NAME/` |
| `make eco-signoff-NAME` | the trial's sign-off with `signoff/eco_NAME.toml`, frozen against the base |
| `make eco-units-NAME` | the unit testbenches on the patched sources of `eco/NAME.patch` |
| `make eco-test` | the patch derivation on bad cases that it must refuse |
| `make mutant-proofs` | equivalence proofs of surviving mutants on their units, each with a bad case that must be refuted |
| `make bench-assertions` | every testbench run in the four-state simulator, with the RTL's assertions and the FIFO checks live |
| `make power-profile` | cycle counts of the sign-off power workload on the RTL, by block, in `build/power/profile.txt` (`POWER_SIM=verilator` builds the bench as sign-off does) |
| `make power-profile-test` | the profile's parser on bad logs, and the clock gate bench on a gate without its latch |
| `make ci` | every check that CI runs |

The test command is `make ci`, which `.ci/run` calls after installing what it needs. It ends with a count of passed and failed checks. `build/` may be a link to a cache folder.

## Documents

- [doc/specification.rst](doc/specification.rst): function, clocking, stop and reset, frame format
- [doc/interface.rst](doc/interface.rst): ports, registers and the order of events
- [doc/floorplan.rst](doc/floorplan.rst): outline, macro rows, sample region, pins, power grid
- [doc/integration.rst](doc/integration.rst): what the chip top needs at each pin, and the hand-off views
- [doc/design_review.rst](doc/design_review.rst): review findings and their tests
- [runs/](runs/): run records and the table of runs (runs/runs.csv: one row per layout run and stage, the worst of both corners per mode; blank where a run timed one mode only)
