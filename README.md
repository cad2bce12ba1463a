# Tambourin-DPP

Tambourin-DPP is the color-flow Doppler ensemble pre-processor of a matrix-probe ASIC, hardened as one flat block, `tambourin`, in IHP SG13G2. Four beams of 14-bit RF enter at 40 MHz, are demodulated and decimated by 16 to 16-bit I/Q, and are held as ensembles of up to 16 firings by 128 gates in eight SRAMs. Three filter engines apply a regression wall filter and accumulate the lag-zero and lag-one autocorrelations of every gate, and a packer sends each ensemble as a 3,078-word frame over a 16-bit valid/ready cable. The core runs at 127.5 MHz at the slow corner, beside sample, link and register domains that are stopped and reset independently.

![Routed layout](runs/layout.png)

The block passed the whole sign-off run `final` (SIGNOFF PASS, every check passed or not applicable). The open items below are targets that the command does not judge, margins worth knowing and points where the requirements and the locked limits disagree.

## Targets and measured results

Sign-off figures come from the whole run `final` on the layout built by the flow of commit 25ea08e from the netlist of commit bdbc856, with the testbench and configuration of commit e8dd812; it is summarized in runs/signoff.rst. Clock tree figures come from the project's own check (`make check_clocks`), which reads every register and macro clock pin, and utilization and root-gate figures from the routed layout check (`make check_routed`). The layout run is `route_gate_pin` (runs/root_gates.rst).

| Target | Requirement | Measured | Run | Commit |
|---|---|---|---|---|
| core clock `cclk` | 127.5 MHz (7.843 ns), slow corner | setup slack +1.239 ns (slow, func) | sign-off `final` | e8dd812 |
| all clocks, both corners, both modes | setup and hold met | setup +1.239 ns, hold +0.057 ns (fast, func) | sign-off `final` | e8dd812 |
| resets | recovery and removal met, both corners and modes | met (slack check, 42 of 42 items) | sign-off `final` | e8dd812 |
| skew | 0.6 ns `cclk`, 0.8 ns others | 0.325, 0.280, 0.157, 0.136 ns (`cclk`, `sclk`, `lclk`, `pclk`, slow) | `make check_clocks`, `route_gate_pin` | 25ea08e |
| insertion delay | 3.0 ns `cclk`, 2.7 ns others | 2.404, 2.634, 1.187, 1.646 ns (slow) | `make check_clocks`, `route_gate_pin` | 25ea08e |
| root clock gates at their clock entry | at the clock pin | 19.6, 33.0, 21.7, 19.6 um from the pin | `make check_routed`, `route_gate_pin` | 25ea08e |
| throughput | `ensemble_cycles` at most 12,750 | 11,124 | sign-off `final` (testbench `+test=workload`) | e8dd812 |
| restart test | passes under 50,000 core cycles | passes, 47,967 core cycles | sign-off `final` (testbench `+test=restart`) | e8dd812 |
| static IR drop | 3% per rail | 0.054% on VDD and on VSS, fed over the TopMetal1 pins | sign-off `final` | e8dd812 |
| size | about 105,000 cells | 126,920 synthesized cells with three engines | `make synth` | bdbc856 |
| utilization | 62% | 61.6% routed (58.8% placed) | `make check_routed`, `route_gate_pin` | 25ea08e |
| outline | about 5:1 | 5,443.2 x 1,088.64 um (5.00:1, 5.93 mm2) | doc/floorplan.rst | 25ea08e |
| coverage | 90% of lines and branches | 99.0% of lines, 98.3% of branches | sign-off `final` | e8dd812 |
| mutants | the command's bars | 26 of 30 over all modules (bar 26), 17 of 20 in control logic | sign-off `final` | e8dd812 |
| DRC, LVS, routing, antennas, IR, power, gate simulation, equivalence | pass | pass (DRC with the kit's main rules) | sign-off `final` | e8dd812 |

## RTL freeze

The RTL is frozen at commit bdbc856. The synthesized netlist then has 126,920 cells and 2,040,537 um2 of standard cells. At 62% utilization after routing and 5:1, with the growth measured through scan, placement, the clock tree and repair, that gives the die of 5,443.2 by 1,088.64 um derived in doc/floorplan.rst. The first outline (5,397.6 by 1,077.3 um) was sized from a trial of the tree stage and gave 63.2% after routing. A later RTL change needs a reason from a report, a review or a failing test, named in its commit message.

## Status

Closed: the specification and interface (doc/), the reference model (model/), the RTL of every unit, the top-level testbench with twelve runs that pass in the sign-off build and in the four-state simulator with the RTL's assertions live, unit testbenches, constraints for both modes, synthesis, floorplan, power grid, scan swap and stitching, clock trees with each root gate at its clock pin, routing, fill and GDS, a whole sign-off run with every check passed, and the project's own checks (floorplan targets, routed utilization and root gates, clock tree targets, SRAM inputs without reset, scan shift through every chain, control outputs known after reset, equivalence of the routed netlist).

Open items:

- DRC in the sign-off run uses the kit's main rules (`[decks] extra_rules = false`, as at a release of this size). The extra rules run on one core and had not ended after more than an hour on this die. In the whole run `first` five of their six groups finished with no marker, and on the final GDS three groups finished with no marker before the run was stopped (runs/signoff.rst).
- The sample clock's insertion delay is 2.634 ns at the slow corner against 2.7 ns. Its tree starts at the pin in the north-west corner and reaches the input FIFO's sample-domain registers about 3.9 mm east.
- The block is about 127,000 cells and 2.04 mm2 of cells against the requirement's estimate of 105,000 cells and 1.9 mm2, so the outline is 23% larger than the requirement's 4.8 mm2.
- The locked limits give a planned size of 210,000 cells, twice the requirement's 105,000, so the sign-off size check judges against a figure that does not match the requirement.
- The core has no Metal5 straps; Metal5 is used over the SRAMs only, because straps joined to the rails blocked vertical routing. The IR-drop figure is fed over every TopMetal1 pin, so it shows little of the chip's real feed.
- After a register reset, commit numbers count from 1 again and can alias a core bank of the same number (design review R3-5).
- Four mutants of the all-module draw survive (0, 4, 8 and 26). Each changes only timing that the specification leaves free or a value that is never read while wrong (runs/signoff.rst).
- The design is flat, so flat timing across a hierarchy has nothing to add.

## Building

The sign-off command `signoff` (version 1.6 or later) is required, with the tools listed in [tools/README.rst](tools/README.rst), which also says which tool runs each step. Everything else is built from this checkout.

| Command | Result |
|---|---|
| `make synth` | netlist `build/synth/tambourin.v` |
| `make place` | floorplan, scan, power grid and placement in `build/layout/`, then the floorplan check |
| `make route` | clock trees, routing, fill, extraction, GDS, the clock tree check and the routed layout check |
| `make early-placed` | sign-off of constraints on the placed layout |
| `make units` | unit testbenches |
| `make function` | sign-off of the testbench, design description and locked limits |
| `make equivalence` | equivalence of the routed netlist with the RTL |
| `make signoff` | the whole sign-off run on the built layout |
| `make bench-assertions` | every testbench run in the four-state simulator, with the RTL's assertions live |
| `make ci` | every check that CI runs |

The test command is `make ci`, which `.ci/run` calls after installing what it needs. It ends with a count of passed and failed checks. `build/` may be a link to a cache folder.

## Documents

- [doc/specification.rst](doc/specification.rst): function, clocking, stop and reset, frame format
- [doc/interface.rst](doc/interface.rst): ports, registers and the order of events
- [doc/floorplan.rst](doc/floorplan.rst): outline, macro rows, pins, power grid
- [doc/design_review.rst](doc/design_review.rst): review findings and their tests
- [runs/](runs/): run records and the table of runs
