# Tambourin-DPP

Tambourin-DPP is the color-flow Doppler ensemble pre-processor of a matrix-probe ASIC, hardened as one flat block, `tambourin`, in IHP SG13G2. Four beams of 14-bit RF enter at 40 MHz, are demodulated and decimated by 16 to 16-bit I/Q, and are held as ensembles of up to 16 firings by 128 gates in eight SRAMs. Three filter engines apply a regression wall filter and accumulate the lag-zero and lag-one autocorrelations of every gate, and a packer sends each ensemble as a 3,078-word frame over a 16-bit valid/ready cable. The core runs at 127.5 MHz at the slow corner, beside sample, link and register domains that are stopped and reset independently.

![Routed layout](runs/layout.png)

Release 1.2 is signed off. Its release run `release14` (commit 4a081ef, `make signoff` from a clean checkout with an empty build folder) ended **SIGNOFF PASS**: every check of the sign-off command passed, or had nothing to judge (lock, frozen, rebuilt and levels, with their reasons in runs/signoff.rst), and the project's own checks passed on the same build. The lock check itself passes in the project home (`signoff lock`: 10 locked files and the pending list unchanged). Release 1.2 takes the block's power on the sustained workload from 125.9 mW to 90.5 mW with register clock gates that synthesis infers from register enables (runs/power.rst), with the RTL, the clocks, the outline, the pins and the SRAMs of release 1.1. The kit's extra DRC rules are not part of a release of this size; their last run, `drc_extra11`, was on the release 1.1 geometry (runs/drc_extra_rules.rst).

## Releases

| Version | Commit | Sign-off run | Change |
|---|---|---|---|
| 1.0 | facf529 | `release2`, SIGNOFF PASS | first release of the block and its hand-off views |
| 1.1 | 593dc59 | `release12`, SIGNOFF PASS | scan chains balanced within their domains (load 4,106 to 3,554 cycles), hold repaired to 0.1 ns after routing, the views' asynchronous pins modelled and a netlist with supplies added, extraction as sign-off's, model correlation run; RTL unchanged |
| 1.2 | 4a081ef | `release14`, SIGNOFF PASS | power 125.9 to 90.5 mW by 1,047 register clock gates inferred in synthesis (test enables on `scan_en`), the `beam_valid` buffer at its pin (model correlation within its acceptance on every port), footprint of release 1.1 held and checked; RTL unchanged |

## Targets and measured results

Every figure below comes from the release run `release14` of commit 4a081ef: `make signoff` from a clean checkout with an empty build folder, which built the netlist and the layout (identical to layout run `cg3` of runs/power.rst), ran the sign-off command with `--release` and then the project's own checks. It took 62 minutes in all: 6 for synthesis and layout, 50 for the sign-off command and 7 for the project's own checks (runs/signoff.rst). Clock tree figures come from the project's clock check (`make check_clocks`), which reads every register and macro clock pin, through the register clock gates, on the views' parasitics, and utilization and root-gate figures from the routed layout check (`make check_routed`).

| Target | Requirement | Measured |
|---|---|---|
| core clock `cclk` | 127.5 MHz (7.843 ns), slow corner | setup slack +0.3195 ns (slow, func) |
| all clocks, both corners, both modes | setup and hold met | setup +0.3195 ns, hold +0.139 ns (fast) |
| resets | recovery and removal met, both corners and modes | met (slack check, 42 of 42 items) |
| skew | 0.6 ns `cclk`, 0.8 ns others | 0.373, 0.124, 0.178, 0.048 ns (`cclk`, `sclk`, `lclk`, `pclk`, slow, func) |
| insertion delay | 3.0 ns `cclk`, 2.7 ns others | 2.972, 1.823, 1.583, 1.741 ns (slow, func) |
| root clock gates at their clock entry | at the clock pin | 19.2, 38.7, 21.7, 20.4 um from the pin |
| power on the sustained workload | 100.0 mW at most (typical corner, functional mode, locked workload) | 90.544 mW (release 1.1: 125.861 mW in run `release12`) |
| throughput | `ensemble_cycles` at most 12,750 | 11,124 |
| restart test | passes under 50,000 core cycles, each domain reset alone five times and stopped 20 times | passes, 46,270 core cycles |
| scan load length | eight chains, none crossing a domain | 3,554 shift cycles (4 core chains of 3,553 to 3,554 flops, 2 sample chains of 2,053, link 325, register 3,343), every register clock gate open in shift |
| hand-off views | usable at the chip top as they are | asynchronous pins without arcs, netlist with supplies, SPEF equal to sign-off's; model correlation within its acceptance on all 125 ports (runs/model_correlation.rst) |
| static IR drop | 3% per rail | 0.057% (0.685 mV) worst, on VSS, with the TopMetal1 pins held at the supply |
| size | about 105,000 cells | 113,968 (synthesis report; the sign-off size check counts 113,958) synthesized cells with three engines |
| utilization | 62% | 61.43% routed |
| outline and footprint | about 5:1, die at most 5,930,000 um2 (locked goal); pins and SRAMs of release 1.1 | 5,443.2 x 1,088.64 um (5.00:1, 5,925,685 um2); die, 155 pins and 10 SRAMs at release 1.1's places (footprint check) |
| coverage | 90% of lines and branches | 99.0% of lines, 98.3% of branches |
| mutants | the command's bars | 26 of 30 over all modules (86.7%, bar 85%); 17 of 20 in control logic (85%) |
| DRC, LVS, routing, antennas, power, gate simulation, equivalence, crossings | pass | pass (DRC with the kit's main rules, as at a release of this size) |

## Size

The `cells` entry of the locked limits (210,000) is a ceiling, twice the level's estimate, because synthesis settings alone move a count by half. The planned size is the measured one, about 127,000 cells with three filter engines before release 1.2 and 114,000 with the register clock gates, which replace the enable multiplexers. The outline is derived from the earlier count in doc/floorplan.rst and kept, so that the block drops into the chip as before.

## Status

Closed: the specification and interface (doc/), the reference model (model/), the RTL of every unit, the top-level testbench with twelve runs that pass in the sign-off build, on the netlists and in the four-state simulator with the RTL's assertions and FIFO checks live, the restart run to the letter of the requirements (runs/restart.rst), unit testbenches, constraints for both modes, synthesis, floorplan with the sample domain held at its pin, power grid derived from the measured power, scan, clock trees with each root gate at its clock pin, layout stages timing both modes with parasitics correlated to sign-off (runs/closure.rst), routing, fill and GDS, DRC with the kit's extra rules, hand-off views (`make views`) with the asynchronous pins modelled from a trace of the routed netlist, a netlist with supplies and sign-off's extraction (runs/extraction.rst), the model correlation of the views (runs/model_correlation.rst), integration notes (doc/integration.rst), scan chains balanced within their domains (runs/scan_balance.rst), the mutant bars, register clock gating with the power breakdown and activity profile behind it (runs/power.rst, runs/power_profile.rst), the power grid derivation for the new power (runs/power_grid.rst), the footprint of release 1.1 held by a check, and the release run of release 1.2.

Review cases R3-5 (commit numbers after a register reset), R3-8 (committed set lost by a register reset) and R3-9 (a re-offered configuration's bank overwritten) were fixed in the RTL after freeze, each with a failing case and its test (doc/design_review.rst).

Open items:

- Release 1.2 moves the mean clock arrivals that the chip balances against, because the register clock gates deepen the core tree and the tree builder balances every branch to them (`cclk` from 2.414 to 2.651 ns and `sclk` from 1.561 to 1.622 ns at the slow corner). The chip top must take the new table of doc/integration.rst.
- The core insertion delay is 2.972 ns at the slow corner, 28 ps under its 3.0 ns target, the thinnest margin of the block (2.631 ns in release 1.1).
- Setup at the slow corner is +0.3195 ns, 0.5 ps below release 1.0's +0.320 ns and 0.13 ns below release 1.1's +0.450 ns. The worst path runs from the dispatcher's staged beam select to its load register, as in release 1.1, and its slack moves with placement (+0.533 ns on layout `cg2` with the same gates). Hold at the fast corner is +0.139 ns, above both earlier releases.
- Synthesis gated the core domain only. The register file, the input FIFO storage and the sample domain, about 10 mW together, kept their enable multiplexers, and the cause inside synthesis was not found. The basis coefficient ring (14.5 mW, clocked every cycle) and the SRAM data and mask pin registers (7.4 mW) need RTL changes to be gated, which were not made, because the target was met without them (runs/power.rst).
- The sample root gate stands 38.7 um from its pin (25.5 um in release 1.1), within the routed check's 60 um reach.
- The flow's final timing reads setup 0.09 ns worse than sign-off on the same parasitics (0.226 against 0.3195 ns), so the difference lies in the timers (runs/extraction.rst).
- The late `reg_rdata[13]` arc of the earlier views no longer stands out, but its cause was not found (runs/model_correlation.rst).
- The FIFO checks (input FIFO drop, output FIFO write when full and read when empty) run only in the four-state simulator, not in the sign-off bench, the mutant runs or on netlists, and the output FIFO never fills in the `restart` run. A core or link reset is taken to meet an ensemble from its first sample, which forgives a loss that an early link reset cannot have caused (runs/restart.rst).
- The testbench runs took 59 s together in run `release14`, over the 40 s that the sign-off command advises for gate simulation and mutants. The mutant survivors over all modules (0, 4, 8 and 26) and in control logic (92, 95 and 99) are those of release 1.1; they change timing that the specification leaves free or a value that is never read while wrong (runs/signoff.rst).
- Scan capture (`test_mode` 1, `scan_en` 0) is not timed in any mode. In capture the register clock gates follow their functional enables.
- The duplicates tool lists port lists, the mirrored realignment logic of the two FIFOs, repeated testbench patterns and the repeated counters of the activity monitors; they were not refactored.

## Building

The sign-off command `signoff` (version 1.6 or later) is required, with the tools listed in [tools/README.rst](tools/README.rst), which also says which tool runs each step. Everything else is built from this checkout.

| Command | Result |
|---|---|
| `make synth` | netlist `build/synth/tambourin.v` |
| `make place` | floorplan, scan, power grid and placement in `build/layout/`, then the floorplan check |
| `make route` | clock trees, routing, fill, extraction, GDS, the clock tree check and the routed layout check |
| `make views` | hand-off views in `build/layout/views/`: GDS, LEF abstract, Liberty at the slow and fast corners, routed netlist and netlist with supplies, SPEF at both corners, SDC of each mode (`make check_views` holds them together) |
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
