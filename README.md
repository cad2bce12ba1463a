# Tambourin-DPP

Tambourin-DPP is the color-flow Doppler ensemble pre-processor of a matrix-probe ASIC, hardened as one flat block, `tambourin`, in IHP SG13G2. Four beams of 14-bit RF enter at 40 MHz, are demodulated and decimated by 16 to 16-bit I/Q, and are held as ensembles of up to 16 firings by 128 gates in eight SRAMs. Three filter engines apply a regression wall filter and accumulate the lag-zero and lag-one autocorrelations of every gate, and a packer sends each ensemble as a 3,078-word frame over a 16-bit valid/ready cable. The core runs at 127.5 MHz at the slow corner, beside sample, link and register domains that are stopped and reset independently.

![Routed layout](runs/layout.png)

![Placement: SRAMs dark blue, rows pale blue, cells grey, spare clusters red, the sample region framed in blue, pins green](runs/placement.png)

Release 1.8 is the signed-off release (release run `release23`, commit eec7802, SIGNOFF PASS). It mends a functional fault of release 1.7 in the FIFO crossings, captures that a core or link reset could split, among them an output FIFO write that could overwrite an entry not yet delivered, first caught by a new rule of the reset flag check that fails on release 1.7 (runs/functional_faults.rst). It is laid out again from the mended netlist as layout run `l21`, with new base layers, the footprint of release 1.1 and revision 0x05 (`ID` 0x7D05). Its base layers hold 2,445 spare cells in 185 clusters over every domain's region (doc/floorplan.rst) and the block's revision in metal straps, for later fixes by metal.

**The base layers of release 1.8 take later functional fixes by metal only.** A fix is an RTL patch in `eco/` that `make eco-NAME` synthesizes, maps onto the spares and straps, and routes on the released database in Metal1 to Metal5, and `make eco-signoff-NAME` signs off with the base layers, pins and outline frozen against the release (runs/eco.rst). The stage was qualified on two trials on the base of release 1.3 and has not been run on the bases of releases 1.5 to 1.8. The `cclk` tree of release 1.8 keeps 34 ps of the 3.0 ns insertion limit, so the 0.1 ns kept for such fixes is not met on this base (Status). The trials' patches (`eco/revision_02.patch`, `eco/previous_status.patch`) are written against the RTL of release 1.4 and run at commit a7d268f, and they are outside the build and CI.

## Releases

| Version | Commit | Sign-off run | Change |
|---|---|---|---|
| 1.0 | facf529 | `release2`, SIGNOFF PASS | first release of the block and its hand-off views |
| 1.1 | 593dc59 | `release12`, SIGNOFF PASS | scan chains balanced within their domains (load 4,106 to 3,554 cycles), hold repaired to 0.1 ns after routing, the views' asynchronous pins modelled and a netlist with supplies added, extraction as sign-off's, model correlation run; RTL unchanged |
| 1.2 | 4a081ef | `release14`, SIGNOFF PASS | power 125.9 to 90.5 mW by 1,047 register clock gates inferred in synthesis (test enables on `scan_en`), the `beam_valid` buffer at its pin (model correlation within its acceptance on every port), footprint of release 1.1 held and checked; RTL unchanged |
| 1.3 | d5492e6 | `release15`, SIGNOFF PASS | 2,331 spare cells (1.10% of the cell area) and a strap per revision bit (`ID` 0x7D01), a metal-only ECO stage qualified on two trials (runs/eco.rst), `cclk` insertion 2.754 ns against the 2.90 ns kept for metal fixes, extra-rule DRC on the new geometry; RTL unchanged but for the revision straps |
| 1.4 | dd568d4 | `release17`, SIGNOFF PASS (first run `release16` on 7cd98d7) | layout of release 1.3 rebuilt byte for byte; sign-off on the kit's standard-cell and SRAM Liberty at every corner (setup +0.400 ns, hold +0.128 ns); scan capture timed as a third mode; the testbench models every header bit, checks the output FIFO rules in the RTL and at the ports, fills the output FIFO before a link reset, forgives a loss only through the next header's count, checks the dispatch of a new configuration, the input FIFO depth and the register domain after a restart, and runs in 15.8 s; every check seen to fail on a planted fault (23 entries); mutants 27 of 30 and 18 of 20, with survivors 4 and 8 proved equivalent; no design fault found |
| 1.5 | efcf230 | `release18`, SIGNOFF PASS | seven functional faults of release 1.4 mended in the RTL, each with a test that fails on release 1.4 (a sample reset during the input FIFO realignment, ensembles lost before their first gate, the lost-frame count, the re-offer after a register reset, the link stop at a core reset, a firing start after the last firing, partner reset flags read through synchronizers); laid out again (layout run `l18`) with the footprint of release 1.1, revision 0x02; the testbench's runs regrouped into the twelve that the sign-off command allows |
| 1.6 | a4bce2d | `release20`, SIGNOFF PASS (first run `release19` on 8a97a7c, whose record file held the figures of release 1.5) | three functional faults of release 1.5 at a full input FIFO mended in the RTL, each with a test that fails on release 1.5 (a sample reset while an ensemble start waits, an ensemble whose last gates are dropped, the configuration of a start that waited); waiting starts queued in runs of their own configuration through a sample reset, and a closing marker; laid out again (layout run `l19`) with the footprint of release 1.1, revision 0x03; two specification points on the offer after resets of both partners and the input FIFO's latency into the core; the testbench built as a routine for each run (bench build 32 to 2.5 minutes, runs/bench_speed.rst) |
| 1.7 | e78a29d | `release22`, SIGNOFF PASS (the sign-off command run twice in the same clean clone, the first time stopped in its faults check by a full disk; first run `release21` on c7f91d4 failed the mutant bar) | two functional faults of release 1.6 in the queue of waiting starts mended in the RTL, each with a check that fails on release 1.6 (a core reset with a start held at a full input FIFO, queue and input FIFO write-side updates that a sample reset could split); the reset flag check also holds the registers kept through the sample reset; laid out again (layout run `l20`) with the footprint of release 1.1, revision 0x04; register clock gates in the sample domain and the input FIFO storage (1,272 in all), power 91.8 to 90.0 mW |
| 1.8 | eec7802 | `release23`, SIGNOFF PASS | captures that a core or link reset could split mended in both FIFOs (an output FIFO write staged and issued an edge later, published pointers counting from themselves, answers offered an edge after their capture), with a check that fails on release 1.7 (rules of the reset flag check for the core and link resets, the output FIFO's macro write pins and the offered answers); laid out again (layout run `l21`) with the footprint of release 1.1, revision 0x05; `cclk` insertion 2.966 ns |

## Targets and measured results

Every figure below comes from the release run `release23` of commit eec7802: `make signoff` in a clean checkout with an empty build folder, which built the netlist and the layout (identical byte for byte to layout run `l21` of doc/integration.rst), then ran the sign-off command with `--release`, which said SIGNOFF PASS, and then the project's own checks, which passed (runs/signoff.rst). Sign-off read the kit's standard-cell and SRAM Liberty at every corner. Clock tree figures come from the project's clock check (`make check_clocks`), which reads every register and macro clock pin, through the register clock gates, on the views' parasitics, and utilization, root-gate and spare figures from the routed layout check (`make check_routed`), both run by `make route` in the release run.

| Target | Requirement | Measured |
|---|---|---|
| core clock `cclk` | 127.5 MHz (7.843 ns), slow corner | setup slack +0.223 ns (slow, func), the same in the flow's final timing |
| all clocks, both corners, every mode | setup and hold met | setup +0.223 ns, hold +0.116 ns (fast) over `func`, `shift` and `capture`; in `capture` setup +4.150 ns and hold +0.116 ns (doc/integration.rst, Capture) |
| resets | recovery and removal met, both corners and every mode | met (slack check, 63 of 63 items); in `capture` recovery +9.366 ns, removal +0.171 ns |
| skew | 0.6 ns `cclk`, 0.8 ns others | 0.320, 0.141, 0.201, 0.050 ns (`cclk`, `sclk`, `lclk`, `pclk`, slow, func) |
| insertion delay | 3.0 ns `cclk` (2.90 ns kept for metal fixes), 2.7 ns others | 2.966, 1.871, 1.545, 1.713 ns (slow, func); `cclk` within the limit but 66 ps over the 2.90 ns kept for metal fixes, not met (Status) |
| root clock gates at their clock entry | at the clock pin | 19.2, 33.0, 21.7, 20.4 um from the pin |
| power on the sustained workload | 100.0 mW at most (typical corner, functional mode, locked workload) | 90.116 mW on the kit's Liberty |
| throughput | `ensemble_cycles` at most 12,750 | 11,126 |
| restart test | passes under 50,000 core cycles, each domain reset alone five times and stopped 20 times | passes, 45,758 core cycles, with the output FIFO filled and the link reset alone while it is full, and a register read held by each register stop acknowledged within 32 cycles |
| scan load length | eight chains, none crossing a domain | 3,572 shift cycles (4 core chains of 3,571 to 3,572 flops, 2 sample chains of 2,123, link 318, register 3,349), spare flops on no chain, every register clock gate open in shift |
| hand-off views | usable at the chip top as they are | asynchronous pins without arcs, netlist with supplies, SPEF equal to sign-off's; model correlation within its acceptance on every port (doc/integration.rst) |
| static IR drop | 3% per rail | 0.059% (0.703 mV) worst, on VSS, with the TopMetal1 pins held at the supply |
| size | about 105,000 cells, at most 157,500 synthesized (size check, 1.5 times the plan) | 111,994 synthesized cells (synthesis report); the sign-off size check counts 105,472 with buffers and ties aside against its bar of 157,500, and 111,984 with them; plus 2,445 spare cells added in layout |
| spare cells | about 1% of the cell area; every register within 150 um of each kind | 2,445 in 185 clusters, 29,718 um2 (1.16%); farthest register 130.8 um from its nearest `sg13g2_mux2_1` |
| utilization | 62% (61% to 62.5% with spares) | 62.1% routed, spares included |
| outline and footprint | about 5:1, die at most 5,930,000 um2 (locked goal); pins and SRAMs of release 1.1 | 5,443.2 x 1,088.64 um (5.00:1, 5,925,685 um2); die, 155 pins and 10 SRAMs at release 1.1's places (footprint check) |
| revision | `ID` reads the revision, low byte set by metal straps | 0x7D05 (testbench `registers` run), eight straps (doc/integration.rst) |
| metal-only ECO | a scripted stage, qualified on two trials | both trials passed on the base of release 1.3 (runs `eco_revision_02` and `eco_previous_status`, runs/eco.rst); not run on the bases of releases 1.5 to 1.8 |
| coverage | 90% of lines and branches | 99.1% of lines and 98.6% of branches (coverage check, `release23`) |
| testbench run time | under the 40 s that the sign-off command advises | 35.6 s (`rtl_simulation_s`, `release23`; 31.8 s in `release22`) |
| timing libraries | the block as built | the kit's standard-cell and SRAM Liberty in synthesis, every layout stage, the views, the ECO stage and sign-off (runs/extraction.rst) |
| mutants | the command's bars | 27 of 30 over all modules (90%, bar 85%); 18 of 20 in control logic (90%, bar 70%), in `release23`; survivors 5 and 9 proved equivalent (`make mutant-proofs`, as survivors 4 and 8 of release 1.6), 26, 95 and 100 open (runs/mutants.rst) |
| functional faults of release 1.4 | each mended, with a test that fails on release 1.4 | seven mended; every check of `corner_cases` fails on the RTL of release 1.4 at seeds 1 to 6 and passes on release 1.5 (runs/functional_faults.rst) |
| functional faults of release 1.5 | each mended, with a test that fails on release 1.5 | three mended; six checks of `corner_cases` fail on the RTL of release 1.5 at seeds 1 to 4, in the sign-off build and the four-state simulator, and pass on release 1.6 (runs/functional_faults.rst) |
| functional faults of release 1.6 | each mended, with a check that fails on release 1.6 | two mended; three checks of `corner_cases` fail on the RTL of release 1.6 at seeds 1 to 4 and pass on release 1.7, and the reset flag check fails ten registers kept through the sample reset on release 1.6 and none on release 1.7 (runs/functional_faults.rst) |
| functional fault of release 1.7 | mended, with a check that fails on release 1.7 | mended; the reset flag check fails six registers kept through the core and link resets and all four offered answers on release 1.7, and none of the 7 and 1 kept registers, 10 macro write pins, 4 answers and 151 classed registers on release 1.8 (runs/functional_faults.rst) |
| DRC, LVS, routing, antennas, power, gate simulation, equivalence, crossings | pass | pass (DRC with the kit's main rules, as at a release of this size); on the geometry of release 1.8 the kit's extra rules found no marker in the main deck and extra groups 1 to 5, and group 0 was stopped unfinished after 3 h 12 min (run `drc_extra21`, runs/drc_extra_rules.rst); on that of release 1.7 all six groups passed with no marker (run `drc_extra20`) |

## Size

The planned size is about 105,000 cells, the `cells` entry of the locked limits, and the sign-off size check fails a synthesized netlist of more than 1.5 times that, 157,500 cells. The netlist of release 1.8 has 111,994 cells, 7% over the plan, with three filter engines and the register clock gates, which replace the enable multiplexers. The 2,445 spare cells are added in layout and are not in the synthesized count. The outline is derived from the measured cell area in doc/floorplan.rst and kept, so that the block drops into the chip as before.

## Status

Closed: the specification and interface (doc/), the reference model (model/), the RTL of every unit, the top-level testbench with the twelve runs that the sign-off command allows, which pass in the sign-off build, on the netlists and in the four-state simulator with the RTL's assertions, the FIFO checks and the split-capture probe live, the restart run to the letter of the requirements (runs/restart.rst), unit testbenches, constraints for both modes, synthesis, floorplan with the sample domain held at its pin, power grid derived from the measured power, scan, clock trees with each root gate at its clock pin, layout stages timing both modes with parasitics correlated to sign-off (runs/closure.rst), routing, fill and GDS, hand-off views (`make views`) with the asynchronous pins modelled from a trace of the routed netlist, a netlist with supplies and sign-off's extraction (runs/extraction.rst), the model correlation of the views (runs/model_correlation.rst), integration notes with the spare and strap tables (doc/integration.rst), scan chains balanced within their domains (runs/scan_balance.rst), the mutant bars, register clock gating with the power breakdown and activity profile behind it (runs/power.rst, runs/power_profile.rst), the power grid derivation (runs/power_grid.rst), the footprint of release 1.1 held by a check, spare cells and revision straps in the base layers (doc/floorplan.rst), the metal-only ECO stage with its two trials on the base of release 1.3 (runs/eco.rst), sign-off on the kit's Liberty (runs/extraction.rst), scan capture as a timed mode with its protocol (doc/specification.rst, doc/integration.rst), the testbench's holes of release 1.3 and 1.4 (doc/design_review.rst, cases R3-10 to R3-18, runs/testbench.rst), the seven functional faults of release 1.4, the three of release 1.5, the two of release 1.6 and the one of release 1.7 with their checks (R3-19 to R3-31, runs/functional_faults.rst), the planned size of the locked limits (Size), the specification's and interface's open points on port behaviour, including the offer after resets of both partners and the input FIFO's latency into the core, and the release runs of releases 1.5 to 1.8. The project's own gate enable check was retired, because the sign-off crossings check fails an enable from another domain (runs/gate_enables.rst).

The fault of release 1.7 was first caught by the reset flag check's new rules on the RTL of release 1.7, which fail six registers kept through the core and link resets (the output FIFO's macro write pins and the published pointers) and all four offered answers, and pass on release 1.8. Each of the two faults of release 1.6 was first caught by a new check on the RTL of release 1.6: the core reset case of the fifth part of `corner_cases`, whose three checks fail at seeds 1 to 4, and the reset flag check's rule for the registers kept through the sample reset, which fails ten of them. Both pass on release 1.7. The three faults of release 1.5 and the seven of release 1.4 were caught the same way (run `c14`). The faults check of run `release23` caught all 23 planted faults under `[[fault]]` (runs/restart.rst, runs/mutants.rst, runs/testbench.rst). Four more are run by hand: `drain_paced_ensemble` (a change to the testbench, which fails `drain_overlap`), `core_idle_between_ensembles` and `core_never_idle`, which fail `core_stopped_after_entries` and `core_stopped_idle`, and `input_fifo_seven_entries`, a listed miss. They were not run again on releases 1.5 to 1.8.

Open items:

- Release 1.8 moves the mean clock arrivals that the chip balances against, because the block is laid out again: at the slow corner `cclk` 2.692 ns, `sclk` 1.673 ns, `lclk` 1.400 ns and `pclk` 1.581 ns in sign-off run `rec21`, against 2.559, 1.716, 1.335 and 1.595 ns in release 1.7. The chip top must take the new table of doc/integration.rst.
- The `cclk` insertion delay is 2.966 ns in layout `l21`, 34 ps under the 3.0 ns limit and 66 ps over the 2.90 ns kept for metal fixes, so that margin is not met, against 2.863 ns in layout `l20`. The tree builder took 20 levels, and the slowest leaf is a register on the ungated branch (`u_input_fifo.toggle_prior`), balanced through 15 small buffers before the long stages along the strip (`make clock-insertion`). The tree's settings are those of release 1.3, and the trunk measure of runs/eco.rst, which would act on every level, was not taken in this release. A metal fix on this base that adds load to a `cclk` leaf can therefore break the limit, and its sign-off must show the tree within 3.0 ns.
- Setup at the slow corner is +0.223 ns and hold at the fast corner +0.116 ns in run `release23`, against +0.381 and +0.131 ns in release 1.7. Routed utilization is 62.1%. The `sclk` root gate stands 33.0 um from its pin.
- The ECO stage has not been run on the bases of releases 1.5 to 1.8. On the base of release 1.3 it was run only on the two trials. It does not move a register's clock pin to another gate, patch a change of clock gating or of a clock, or mend hold with a delay spare; any of these stops it or shows in its timing report. A patch can use only the spare kinds of the base and the flop with asynchronous reset. The spare buffer that the stage inserts at the fanout limit has been run only on the small case of `make eco-test`, not on a routed layout. The equivalence checker, when it finds differences, may stop before it has judged every pair, so the derivation ties the differing outputs and repeats, up to six passes (tools/README.rst).
- The router reroutes neighbours of the touched nets too, which the frozen check permits for Metal1 to Metal5. A fix that must hold other wires exactly needs the special-net method of the router notes, which the stage does not use.
- Synthesis gates the core domain, from release 1.7 225 groups of sample domain registers, on the input FIFO storage and the queue of waiting starts, whose enables no longer come from registers that the sample reset clears, and from release 1.8 the link's published read pointer (1,285 gates for 7,438 bits). The register file and the rest of the sample domain keep their enable multiplexers (685 bits with a late or untimed enable in synthesis), and the cause inside synthesis was not found. The basis coefficient ring (14.5 mW, clocked every cycle) and the SRAM data and mask pin registers (7.4 mW) need RTL changes to be gated, which were not made, because the target was met without them (runs/power.rst).
- The output FIFO's write-when-full and read-when-empty rules are assertions in the RTL, which the sign-off bench evaluates on RTL. On netlists and in the mutant runs only the port checks of the `restart` run stand in, and the input FIFO drop rule is judged at the ports alone (runs/restart.rst). The frame cut with the output FIFO full in `restart` hides what happened to its ensemble after the words taken, so a drop in that ensemble is seen only when it is flagged in its header. The port checks were seen to fail on the RTL with the assertions reported but not stopping the run, and not in gate simulation.
- Mutant survivors: 5, 9 and 26 over all modules and 95 and 100 in control logic (runs/mutants.rst). Survivor 9 is proved equivalent on its unit and survivor 5 on the link and core stop controllers, the output FIFO and the cable interface, without the reset length in both modes (`make mutant-proofs`, as survivors 8 and 4 of release 1.6); the sign-off count still takes both as survivors. Mutants 26, 95 and 100 change only timing that the specification leaves free.
- Limits of the mended design, each stated in the specification: entries that the core wrote in its last few cycles before a core reset can be dropped with the interrupted frame, so a frame whose header is among them gives no frame, and a second core reset before the link has seen the core realigned drops the frames opened in between (both found while building the split run); a sample reset within 13 `sclk` cycles of an ensemble start can leave no frame for that ensemble; more than 255 ensemble starts waiting at a full input FIFO, or a start that would make a fifth run of one configuration among them (possible only after sample resets), give no frame; a core reset drops the starts that wait in the sample domain and restarts the lost-frame count, so frames lost on the link before it are not counted.
- Reset crossings into registers without reset are held by the reset flag check on the RTL, which judges one register stage by structure. Its rules hold the registers kept through the sample, core and link resets (the queue of waiting starts, the input FIFO's storage, answer and pointer copy, the output FIFO's issue path and macro write pins, and the published pointers), the output FIFO's macro write pins, and the four answers offered an edge after their capture. The input FIFO's published write pointer is left out, because it takes a write's acceptance and only one of its bits can change at an edge, which rests on reasoning. That a staged output FIFO word is issued only when no core reset met its staging edge rests on the reset tree reaching every flop within one cycle, and that the far side reads an answer only while it sees the offer rests on reasoning. The other 151 registers without reset in the core and link domains that read a cleared register are classed in the check (one-bit decisions, the staged word, and registers written again before they are read after every reset, such as the ensemble memories' pins, the engines' operands and results, the packer's words and the output FIFO's read port and queue); the reasons of the last class are not proved. The output FIFO's unit run `core_reset_split` forces the split of a core reset that meets a write on the write side's registers and passes, and the same forcing on release 1.7's macro pins fails on release 1.7; it does not hold the issue decision's `core_aligned` term, which a variant without it also passes, and no run forces a split of the published read pointers, the answers or a link reset.
- Testbench weaknesses: the output FIFO is known full in `restart` from the engines' rate in the specification, not observed. Only the third ensemble of `restart` is judged exactly. A seven-entry input FIFO without the wake passes (planted fault `input_fifo_seven_entries`). Data moving within 32 cycles of a restart is checked for the link and register domains and is not observable at the ports for the sample and core domains. A header that keeps its lost-frame count is caught in `reset_each` alone. `register_alias` in `registers` and the sweep of `reset_transfer` still draw configurations with as many bases as firings, whose frames check only their headers. The entry that carries an ensemble start in place of a marker, at a full input FIFO, is reached at the top level only by the runs of waiting starts of `corner_cases` that release 1.7 added, as mutant 8 shows. The split-capture probe runs in the four-state simulator on the RTL only, and holds one controller register over one edge; the commit start's partial load is held by `make check-reset-flags` alone. The register reset that races a re-offer is tried after `pclk` edges 2 and 3 only. The checks of the three faults of release 1.5 try one sample reset offset a seed (one offset for every seed in the four-state simulator), release the cable 2 to 20 us after it, drop the last firing only of the third of three ensembles, and compare the records of the waiting ensemble with the previous ensemble's under the same configuration rather than with the model. The window of 13 `sclk` cycles after an ensemble start, in which a sample reset can leave no frame, is not tried cycle by cycle. Two core resets within one link stop are not tried. `lost_saturation` runs outside the sign-off set, on the bench of `make function` in CI and of the release run. The core reset case of release 1.7 tries one order (a sample reset, the cable's release, then the core reset within 5 us) with one waiting start, and no run reaches the held last-gate flag at a core reset. The two cases of runs of waiting starts reach the queue's second half at seeds 1 to 4, which depends on the starts before them rather than being set by the bench. The header model clears its core reset mark at any header, so a frame opened before a core reset whose header reaches the cable after it would have the restarted count judged against the count before the reset, and `header_lost` would fail a correct header; the kept runs release the cable before the core reset and do not reach this.
- `make check-reset-flags` elaborates the RTL with Yosys, and the project's synthesis was not tried for that step (tools/README.rst). It judges the RTL, not the routed netlist.
- The duplicates tool lists port lists, the reset flag check's bad cases' openings, the mirrored realignment logic of the two FIFOs, the sample and core halves of the register file's re-offer logic, repeated testbench patterns (the `corner_cases` tasks, the full input FIFO part among them, share their opening and frame checks, and the runs' initial blocks share their shape), the repeated counters of the activity monitors, the ECO test netlists (each a base and a trial that differ by a few cells) and the shared opening of the ECO stage's pin edits; they were not refactored.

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
| `make drc-extra` | DRC of the built layout with the kit's extra rules, which a release of this size leaves out (3 hours 14 minutes at three jobs in run `drc_extra20`, set by the front-end group, which runs as one process; at two jobs the extra deck ran as one process and had not finished after three hours) |
| `make liberty-probe` | worst slack of the built layout at each corner with the kit's standard-cell Liberty, which every step reads, and with the open flow platform's older copy, which sign-off read by default up to release 1.3 |
| `make clock-insertion` | the insertion delay of a clock (`INSERTION_CLOCK`, `cclk` by default) stage by stage, for its slowest, median and each branch's slowest register |
| `make eco-NAME` | the metal-only ECO of `eco/NAME.patch` on the built layout (`ECO_BASE`): patched sources, synthesis, patch, spares, routing, timing and report in `build/eco/NAME/` |
| `make eco-signoff-NAME` | the trial's sign-off with `signoff/eco_NAME.toml`, frozen against the base |
| `make eco-units-NAME` | the unit testbenches on the patched sources of `eco/NAME.patch` |
| `make eco-test` | the patch derivation on bad cases that it must refuse |
| `make mutant-proofs` | equivalence proofs of surviving mutants on their units, each with a bad case that must be refuted |
| `make bench-assertions` | every testbench run in the four-state simulator, with the RTL's assertions, the FIFO checks and the split-capture probe of the clock controllers live |
| `make bench-saturation` | the 262-frame run `lost_saturation`, which takes the lost-frame count to 255, on the sign-off command's bench build of `make function` (`SATURATION_BENCH` names another) |
| `make check-reset-flags` | every register that another domain's reset sets or clears feeds one synchronizer only; the registers kept through the sample, core and link resets take their next state only from registers the reset does not clear, the output FIFO's macro write pins are driven only by such registers, each answer to a realignment is offered an edge after its capture, and every other register without reset in the core and link domains that reads a cleared register has a class; on the RTL, after bad cases that must fail |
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
