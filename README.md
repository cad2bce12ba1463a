# Tambourin-DPP

Tambourin-DPP is the color-flow Doppler ensemble pre-processor of a matrix-probe ASIC, hardened as one flat block, `tambourin`, in IHP SG13G2. Four beams of 14-bit RF enter at 40 MHz, are demodulated and decimated by 16 to 16-bit I/Q, and are held as ensembles of up to 16 firings by 128 gates in eight SRAMs. Three filter engines apply a regression wall filter and accumulate the lag-zero and lag-one autocorrelations of every gate, and a packer sends each ensemble as a 3,078-word frame over a 16-bit valid/ready cable. The core runs at 127.5 MHz at the slow corner, beside sample, link and register domains that are stopped and reset independently.

![Routed layout](runs/layout.png)

The release run `release2` (commit facf529, `make signoff` from a clean checkout with an empty build folder) ended **SIGNOFF PASS**: every check of the sign-off command passed, or had nothing to judge (lock, frozen, rebuilt and levels, with their reasons in runs/signoff.rst), and the project's own checks passed on the same build. The block is signed off at the locked limits. The kit's extra DRC rules are not part of a release of this size; their own run (2 hours 56 minutes, the command that `make drc-extra` runs) on the same geometry finished every group with no marker (runs/drc_extra_rules.rst).

## Releases

| Version | Commit | Sign-off run | Change |
|---|---|---|---|
| 1.0 | facf529 | `release2`, SIGNOFF PASS | first release of the block and its hand-off views |

## Targets and measured results

Every figure below comes from the release run `release2` of commit facf529: `make signoff` from a clean checkout with an empty build folder, which built the netlist and the layout (run `layout_m3` of runs/closure.rst gave the same layout), ran the sign-off command with `--release` and then the project's own checks. It took 70 minutes in all: about 5 for synthesis and layout, 62 for the sign-off command and 4 for the project's own checks (runs/signoff.rst). Clock tree figures come from the project's clock check (`make check_clocks`), which reads every register and macro clock pin on the views' parasitics, and utilization and root-gate figures from the routed layout check (`make check_routed`).

| Target | Requirement | Measured |
|---|---|---|
| core clock `cclk` | 127.5 MHz (7.843 ns), slow corner | setup slack +0.320 ns (slow, func) |
| all clocks, both corners, both modes | setup and hold met | setup +0.320 ns, hold +0.092 ns (fast) |
| resets | recovery and removal met, both corners and modes | met (slack check, 42 of 42 items) |
| skew | 0.6 ns `cclk`, 0.8 ns others | 0.282, 0.069, 0.169, 0.071 ns (`cclk`, `sclk`, `lclk`, `pclk`, slow, func) |
| insertion delay | 3.0 ns `cclk`, 2.7 ns others | 2.680, 1.609, 1.392, 2.008 ns (slow, func) |
| root clock gates at their clock entry | at the clock pin | 19.2, 33.0, 21.7, 20.4 um from the pin |
| throughput | `ensemble_cycles` at most 12,750 | 11,124 |
| restart test | passes under 50,000 core cycles, each domain reset alone five times and stopped 20 times | passes, 46,270 core cycles |
| static IR drop | 3% per rail | 0.071% (0.852 mV) worst, on VSS, with the TopMetal1 pins held at the supply |
| size | about 105,000 cells | 127,297 (synthesis report; the sign-off size check counts 127,287) synthesized cells with three engines |
| utilization | 62% | 61.8% routed |
| outline | about 5:1, die at most 5,930,000 um2 (locked goal) | 5,443.2 x 1,088.64 um (5.00:1, 5,925,685 um2) |
| coverage | 90% of lines and branches | 99.0% of lines, 98.3% of branches |
| mutants | the command's bars | 26 of 30 over all modules (86.7%, bar 85%); 17 of 20 in control logic (85%) |
| DRC, LVS, routing, antennas, power, gate simulation, equivalence, crossings | pass | pass (DRC with the kit's main rules, as at a release of this size; the extra rules in run `drc_extra2` on the same geometry: no marker) |

## Size

The `cells` entry of the locked limits (210,000) is a ceiling, twice the level's estimate, because synthesis settings alone move a count by half. The planned size is the measured one, about 127,000 cells with three filter engines, and the outline is derived from it in doc/floorplan.rst.

## Status

Closed: the specification and interface (doc/), the reference model (model/), the RTL of every unit, the top-level testbench with twelve runs that pass in the sign-off build, on the netlists and in the four-state simulator with the RTL's assertions and FIFO checks live, the restart run to the letter of the requirements (runs/restart.rst), unit testbenches, constraints for both modes, synthesis, floorplan with the sample domain held at its pin, power grid derived from the measured power, scan, clock trees with each root gate at its clock pin, layout stages timing both modes with parasitics correlated to sign-off (runs/closure.rst), routing, fill and GDS, DRC with the kit's extra rules, hand-off views (`make views`) and integration notes (doc/integration.rst), the mutant bars, and the release run.

Review cases R3-5 (commit numbers after a register reset), R3-8 (committed set lost by a register reset) and R3-9 (a re-offered configuration's bank overwritten) were fixed in the RTL after freeze, each with a failing case and its test (doc/design_review.rst).

Open items:

- Core setup slack is +0.320 ns, against +1.239 ns before the sample region. The input FIFO's read data now crosses the block on the core clock, and its last gates drive long wires (runs/closure.rst). The placement stages still estimate with one capacitance for both corners.
- The clock check now reads the views' per-corner parasitics. Under it, the layout that signed off before (`final`) had a sample clock insertion delay of 2.765 ns, over the 2.7 ns limit, where the flow's own extraction had read 2.634 ns.
- The west pins moved below the sample region, which the chip top must pick up (doc/floorplan.rst, doc/integration.rst).
- The FIFO checks (input FIFO drop, output FIFO write when full and read when empty) run only in the four-state simulator, not in the sign-off bench, the mutant runs or on netlists, and the output FIFO never fills in the `restart` run. A core or link reset is taken to meet an ensemble from its first sample, which forgives a loss that an early link reset cannot have caused (runs/restart.rst).
- The testbench runs took 61 s together in run `release2`, over the 40 s that the sign-off command advises for gate simulation and mutants. The mutant survivors over all modules (0, 4, 8 and 26) change timing that the specification leaves free or a value that is never read while wrong (runs/signoff.rst).
- The timing views leave out path exceptions with `-to` or `-through`, so the asynchronous pins appear as timed pins; the views' netlist has no supply connections; their extraction reads 3.3% more capacitance than sign-off's (doc/integration.rst). Scan capture (`test_mode` 1, `scan_en` 0) is not timed in any mode.
- The duplicates tool lists port lists, the mirrored realignment logic of the two FIFOs and repeated testbench patterns; they were not refactored.

## Building

The sign-off command `signoff` (version 1.6 or later) is required, with the tools listed in [tools/README.rst](tools/README.rst), which also says which tool runs each step. Everything else is built from this checkout.

| Command | Result |
|---|---|
| `make synth` | netlist `build/synth/tambourin.v` |
| `make place` | floorplan, scan, power grid and placement in `build/layout/`, then the floorplan check |
| `make route` | clock trees, routing, fill, extraction, GDS, the clock tree check and the routed layout check |
| `make views` | hand-off views in `build/layout/views/`: GDS, LEF abstract, Liberty at the slow and fast corners, routed netlist, SPEF at both corners, SDC of each mode (`make check_views` holds them together) |
| `make early-placed` | sign-off of constraints on the placed layout |
| `make units` | unit testbenches |
| `make function` | sign-off of the testbench, design description and locked limits |
| `make equivalence` | equivalence of the routed netlist with the RTL |
| `make signoff` | the release sign-off on the built layout, then the project's own checks |
| `make drc-extra` | DRC of the built layout with the kit's extra rules, which a release of this size leaves out (about three hours) |
| `make bench-assertions` | every testbench run in the four-state simulator, with the RTL's assertions and the FIFO checks live |
| `make ci` | every check that CI runs |

The test command is `make ci`, which `.ci/run` calls after installing what it needs. It ends with a count of passed and failed checks. `build/` may be a link to a cache folder.

## Documents

- [doc/specification.rst](doc/specification.rst): function, clocking, stop and reset, frame format
- [doc/interface.rst](doc/interface.rst): ports, registers and the order of events
- [doc/floorplan.rst](doc/floorplan.rst): outline, macro rows, sample region, pins, power grid
- [doc/integration.rst](doc/integration.rst): what the chip top needs at each pin, and the hand-off views
- [doc/design_review.rst](doc/design_review.rst): review findings and their tests
- [runs/](runs/): run records and the table of runs (runs/runs.csv: one row per layout run and stage, the worst of both corners per mode; blank where a run timed one mode only)
