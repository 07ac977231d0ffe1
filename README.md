# Chegutu-PWMC

Chegutu-PWMC is an eight-channel, naturally sampled PWM controller for
automotive class-D amplifiers, built as a full chip in IHP SG13G2 with a
72-pad ring. It receives eight 24-bit channels over TDM at 48 to 192 kHz,
converts them to the time base of a triangle carrier at 1/384 of the core
clock (416.67 kHz at 160 MHz, 364.583 kHz at 140 MHz) with a 64-tap,
128-phase polyphase filter, solves each channel's crossings with the
carrier by Newton's method on a cubic, requantizes every edge to a core
clock tick with second-order error feedback, and drives sixteen
PWM pads (BD modulation, two legs for each external full bridge).
Configuration and the coefficient table arrive over a daisy-chained
register ring.

![Routed chip, run 25](doc/layout.png)

The routed chip of release 3.0 (run 25, commit 56a4e90): eight SRAM banks
in two tiers along the north and south edges with their pins toward the
centre, the crossbar and lanes in the middle, TDM pads on the west and PWM
pads on the east.

Release 3.0 is the current release. It is release 2.0's chip in two speed
grades on one layout: `clk` at 160 MHz (6.25 ns, `signoff/pwmc.toml`) and at
140 MHz (7.142 ns, `signoff/pwmc_140.toml`), with the same die, pinout,
outline and function. At 160 MHz the carrier runs at 416.67 kHz (clk / 384)
and the fault filter's times shrink with the period; the specification's
speed grades section gives both grades' figures. The closing run (run 25)
ended `SIGNOFF OPEN pwmc (not signed off): 27 passed; open: mutants,
routing` for the 160 MHz grade and `SIGNOFF OPEN pwmc_140 (not signed off): 27 passed; open: mutants, routing` for the 140 MHz grade. The
release runs on its build ended `SIGNOFF FAIL pwmc (not signed off): 28 passed; failed: mutants, routing` and `SIGNOFF FAIL pwmc_140 (not signed off): 28 passed; failed: mutants, routing`: at a release
the two open items below fail.

You rebuild release 3.0 from a checkout of commit 56a4e90 with `make
signoff NUM_CORES=8`, as its closing run did (`runs/25-closing-signoff.rst`).
Release 2.0 is rebuilt the same way from commit ef8c9ad (run 23b, 94
minutes), and release 1.2, the fault filter added by ECO to the 1.0 layout,
from commit 38fd716 (run 19, 233 minutes). Release 1.2's command builds the
1.0 layout, applies the ECO, and signs off both.

## Targets and results

The figures come from the closing run of 3.0 (run 25,
`runs/25-closing-signoff.rst`): one `make signoff NUM_CORES=8` from a clean
checkout of commit 56a4e90 with no build folder. It built the layout from
synthesis to a sealed and filled GDS, wrote and read back the hand-off
views with both grades' constraints, and ran the whole sign-off of each
grade (both with the locked limits compared) in both modes at all three
corners with `--record`, the project's own checks with their self-tests,
the gate-enable check, the density report, the final netlist's
equivalence, the unit benches, the survivor proofs of both grades' mutant
draws and the kit's extra DRC rules. **The chip is not signed off**: every
other check passes, and the two open items stand in `signoff/pending`
with their figures, so sign-off ends SIGNOFF OPEN, not SIGNOFF PASS. The
last column gives release 2.0's figure (run 23b, at 140 MHz) where it
differs.

| Target (specification) | Required | 160 MHz, run 25 | 140 MHz, run 25 | Status | 2.0 (run 23b) |
|---|---|---|---|---|---|
| Core clock at the slow corner, 5% OCV, 200 ps setup uncertainty | 6.25 ns; 7.142 ns | setup +0.206 ns (recovery of the core reset's release); clocked paths +0.318 ns | setup +1.098 (clocked paths +1.210) ns | met | +0.515 ns |
| Hold at the fast corner, 50 ps uncertainty | >= 0 | +0.070 ns, worst of both modes | +0.070 ns | met | +0.078 ns |
| Scan shift at 25 MHz on the clk pad | >= 0 | setup +16.66 ns; hold and removal pass, `rst_n` included | the same scan mode | met | +15.87 ns |
| BCLK 24.576 MHz, ring clock 12.5 MHz, asynchronous | every crossing bounded at one core period | crossings (500) and constrained pass | pass | met | |
| TDM input delay to BCLK, ring input and output delay | 18 ns max, 2 ns min; 35 ns | sdc passes | passes | met | |
| PWM clock-to-out from the clk pad into 10 pF | <= 12 ns (held to T + 4.858 ns) | 8.03 ns at the slow corner, within 11.108 ns | 8.03 ns, within 12.0 ns | met | 8.09 ns |
| `irq_n` from the clk pad | 14.284 ns | output setup +1.62 ns | passes | met | |
| Clock slew (typical) and port skew | 150 ps; 2%/3% of the period | 54.5 ps; port skew 0.012 ns (`func`), 0.179 ns (`scan`) | the same tree | met | 59.4 ps; 0.081 ns |
| Slew, capacitance, fanout | Liberty limits | electrical passes, no pin over | passes | met | |
| Bank read, every bank to every lane | 5 cycles, no extra stage for the far bank | 5 registers deep for every bank, worst hop +0.736 ns from a macro clock to its data (C2, floorplan note) | about 0.89 ns more | met | +0.90 ns at 7.142 ns |
| Near-square core at 52% utilization | 52% +- 1 | 51.42%, 1,606.08 x 1,606.50 um; die 5,425,023 um2 (at most 5,425,100) | same layout | met | 51.29% |
| 72 pads, 18 a side, pinout | as specified | `scripts/check_floorplan.py` and `flow/pad_list.py` pass | same layout | met | |
| Signal routing on Metal1 to Metal5 | Metal5 at most | every wire on Metal1 to Metal5 (`scripts/routing_layers.py`) | same layout | met, sign-off item open (tool) | |
| Static IR drop per rail | <= 3% | 0.356% on VDD, 0.394% on VSS | 0.312% on VDD, 0.345% on VSS | met | 0.324%, 0.363% |
| Grid within DC current limits | every element | worst 16.7% (a TopMetal2 pad pin), by `scripts/current_density.py` at the 160 MHz currents | lower currents | met | 15.2% |
| GDS with seal ring and fill, DRC and LVS | clean | DRC (3 of 3), density rules and LVS (24 of 24) pass; the kit's extra rules (863 rules, `signoff/pwmc_extra.toml`) on the final GDS: no marker | same GDS | met | no marker |
| Power in the workload's steady window, typical corner | 60.75 mW at 140 MHz, 69.43 mW at 160 MHz (the same energy per cycle) | 63.34 mW | 55.52 mW | met | 55.96 mW |
| Throughput at 192 kHz | 32 edges per carrier | 32 (run `workload_160`) | 32 (run `workload`) | met | |
| Fixed latency, spread over restarts | <= 1 cycle | 0.408 at most (96 and 192 kHz; 48 kHz has one window) | 0.445 at most (0.305 at 192 kHz) | met | 0.445 |
| Fault pulses that must never act (7T less the window) | never act | unchanged pads, FAULT and `irq_n` (run `fault_160`); 40 ns coupled pulses keep 2.75 ns of margin | the same (run `fault`), 8.99 ns of margin | met | |
| Fault to every pad low | within 12 cycles | 73.1 ns, 11.70 periods, against 75.0 ns (`make fault-response`) | 82.1 ns, 11.49 periods, against 85.7 ns | met | 82.3 ns |
| Size | about 31,000 cells | 35,127 synthesized with three lanes at 6.25 ns (planned size, see below) | same netlist | met as planned | 34,760 |
| Coverage | 90% lines and branches | 99.72% and 98.96% | 100% and 100% | met | 100% and 100% |
| Mutants | 26 of 30, 14 of 20 | 25 of 30, 16 of 20; release 2.0's five survivors, each proved to change no output (`scripts/survivors/`) | 25 of 30, 16 of 20; the same five survivors, proved | open (tool) | 25 of 30 |
| Gate-level simulation | every run, every start | every run passes on the synthesized and the final netlist | every run passes on both netlists | met | |
| Bench time of a grade's runs | 40 s | 38.9 s in the closing run; 27.6 s in its release run | 51.0 s in the closing run, where both grades' sign-off ran side by side with the extra rules; 32.9 s in its release run | met at 160 MHz; missed at 140 MHz in the closing run | 33.6 s |

The specification's first estimate was about 31,000 cells. The planned
size is about 37,300 cells with three filter lanes, the count that fixed
the outline at RTL freeze. With the clock gates the RTL synthesizes to
35,127 cells at 6.25 ns, since a gate replaces the enable multiplexers of
the registers behind it. The locked limits' 62,000 cells is a ceiling,
twice the first estimate, and sign-off holds the synthesized count to 1.5
times it.

Clock tree figures of the same run, sign-off's: clk latency 2.18 ns and
skew 0.279 ns at the slow corner (2.0: 2.22 and 0.307 ns). The memories'
clocks lead their banks' registers by a target of 0.7 ns (2.0: 0.5 ns),
which gives the binding read hop its margin at 6.25 ns. Every skew limit
passes.

## Power

Sign-off's power at the typical corner on each grade's workload, in mW:
the 160 MHz grade on `workload_160` at 6.25 ns, the 140 MHz grade on 2.0's
`workload` at 7.142 ns, both on run 25's layout.

| Group | 2.0, run 23b (140 MHz) | 3.0 at 140 MHz | 3.0 at 160 MHz |
|---|---|---|---|
| Total (`power_mw`) | 55.96 | 55.52 | 63.34 |
| Clock tree | 10.23 | 10.06 | 11.46 |
| Sequential | 25.37 | 25.37 | 28.91 |
| Combinational | 9.83 | 9.59 | 10.97 |
| Macros | 9.79 | 9.77 | 11.16 |
| Pads | 0.74 | 0.74 | 0.84 |
| Internal | 41.03 | 40.32 | 45.99 |
| Switching | 14.92 | 15.19 | 17.34 |
| Leakage | 0.013 | 0.013 | 0.013 |

At 160 MHz the chip draws 14.1% more than at 140 MHz on the same layout,
just below the 14.3% of the clock ratio, so the energy per cycle is about the same.
The repair report (`make repair-report`) counts what the layout's repair
added for 6.25 ns: 322 cells upsized and 4,511 setup buffers, 1.00 and 2.28 mW at
160 MHz.

## How 3.0 was reached

| Step | Run, commit | Result |
|---|---|---|
| Release 2.0's layout timed at 6.25 ns | run 24a, commit 0a7976e | setup -0.377 ns at 35 endpoints, all ends of adder chains (filter lanes, cubic predictor, rate tracker, solver); the flow's own worst path was the scan reset bypass |
| SDC at 6.25 ns; the flow's `rst_n` bound only to the reset synchronizers; memory clock lead 0.7 ns | run 24b, commit af77031 | sign-off slack passes at 6.25 ns (+0.115 ns, a bypass mux stub; clocked paths +0.629 ns); DRC and LVS clean |
| `rst_n` bounded to the eight synchronizer stages in sign-off and flow alike, after an independent review | run 24c, commit d02e657 | +0.206 ns; the flow's worst path is sign-off's; power 63.34 and 55.52 mW |
| Both grades' configurations, the 160 MHz runs, the gate-enable check, views with both SDCs | commits df8804e to 56a4e90 | each new case seen to fail on a spoiled copy; 25 of 30 mutants in both draws |
| Closing run | run 25, commit 56a4e90 | `SIGNOFF OPEN` for both grades, as above |

No RTL changed: every path that missed at 6.25 ns in 2.0's layout met once
synthesis and repair aimed at 6.25 ns and stopped spending themselves on
the scan reset bypass (`runs/24-speed-grade.rst`). The design review
record holds the review of this plan (rows T1 to T6) and of the
constraint and clock change (rows C1 to C4). Short excerpts of the
sign-off reports are in `doc/excerpts/` (runs 21, 22, 23b and 25).

## What is closed and what is open

Closed: the RTL of every unit at full size (three filter lanes) with the
fault filter and 95 clock gates, its bit-exact model and the chip testbench,
with six runs at 140 MHz and five at 160 MHz, which meet throughput (32
edges per carrier) and the fixed latency in both grades, with at least
98.96% line and branch coverage; constraints for both modes and both
grades, the 140 MHz one generated from the 160 MHz one; a floorplan at 52%
utilization that passes the project's floorplan and scan check; a routed,
sealed and filled layout that passes sign-off's timing at 6.25 ns and at
7.142 ns in both modes at all corners, its electrical, clock, crossing,
equivalence, RTL comparison, gate-level, antenna, grid, power and drop
checks, DRC, LVS and the kit's extra DRC rules, and both grades' power
goals; the scan shift through all three chains, the four-state run of the
RTL and of the final netlist, the bank read paths, the routing layers,
the grid's current densities, the pad ring against the pinout and every
clock gate's enable by the project's own checks; the hand-off views, each
read back by the tool that uses it, with both grades' constraints.

Open, in both grades: one mutant short of the bar (25 of 30). The five
survivors change no pin. `scripts/survivors/run.py` proves each on both
grades' draws and sees a nearby control differ, where sign-off's proof
runs under a fixed 20 s CPU limit that its `patience` setting does not
lengthen (a `tool:` row, tried again in run 25). A clock gate's enable
stuck at 1 changes power only, so each gate adds such a mutant to the
draw. The gate-enable check (`make gate-enable`) takes the enable at the
gate's wrapper as its reference, so it cannot catch a stuck bit in the
expression that computes it, such as the lane-gate survivor. And the
top-layer item, where sign-off counts the bond pads of the pad ring as
routing above Metal5 (`tool:`, with `scripts/routing_layers.py` standing
in, the same 36 nets in run 25).

Weaknesses: the bench's 40 s for a grade's runs together is missed by the
140 MHz grade in the closing run. Its six runs took 51.0 s there, where the
two grades' sign-off commands ran side by side with the extra rules, and
32.9 s in its release run on the same build; sign-off notes the overrun,
which slows its gate-level and mutant checks, and fails nothing. The
160 MHz grade's five runs took 38.9 s there and 27.6 s in its release run. Its latency run has one window at 48 kHz, so the spread
is checked at 96 and 192 kHz only. The clock skew is 0.279 ns: the tree
builder balances the 95 gated branches against the free ones coarsely, and
no failing path asked for a tree change. The memory clock buffers stood
116 to 501 um from their macros' clock pins in run 24b, and the tree
reached 0.46 to 0.70 ns of the 0.7 ns lead there; the macro clock pins are
within their Liberty slew limit, which sign-off's clock slew check does not
count. At 160 MHz a 40 ns coupled pulse on `fault_n` keeps only 2.75 ns of
margin to the filter's bound, by the specification's rule with a 1 ns
window. A short fault pulse in the first nine cycles after a core reset
sets FAULT (the pads are low then anyway); the bench drives pins clear of
clock edges, so the 7 and 8 period cases where sampling decides are argued,
not simulated. The lowest 800 um window of Metal2 holds 26.42% against the
25% needed, by the project's own count. The kit's antenna deck with diodes left out
of the ratio, as sign-off's notes describe, found no marker on run 25's GDS
(KLayout, 16 min, after the run); sign-off itself does not run it.

The chip is one flat level with no hardened partition, so sign-off's own
timing of the whole layout is its flat timing, and the project has no
separate flat-timing script.

The outline was fixed at RTL freeze (commit 942f691): core 1,606.08 x
1,606.50 um, die 2,326.08 x 2,332.26 um, as the specification states.
Releases 2.0 and 3.0 keep it and the pinout.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `pwmc_chip` (pads) and `pwmc_core` |
| `model/` | Bit-exact reference model and the generator of the bench's vectors |
| `tb/` | Chip testbench and its test plan |
| `tests/` | Unit benches (`tests/unit/`), generated cases (`tests/cases/`) |
| `constraints/` | Timing constraints of the `func` and `scan` modes |
| `flow/` | Floorplan, pad ring, macros, power grid, scan, placement, clock tree, routing and GDS scripts |
| `scripts/` | The project's own checks that sign-off does not make |
| `signoff/` | Sign-off configuration, the locked limits and the pending list |
| `doc/` | Specification, interface description, integration notes, pad list, floorplan note, design review record, release notes |
| `runs/` | Table and records of the layout runs |
| `tools/` | Everything that names the team's synthesis, layout, simulation and equivalence tools |

The house rules for changes to the repository are in `DEVELOPERS.md`.

## Building

You need the tools that `tools/README.rst` lists (synthesis, layout,
simulation and equivalence), the IHP SG13G2 kit in `$PDK_ROOT`,
OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout, Verilator, and the
`signoff` command, which is the project's sign-off: only its SIGNOFF PASS
signs the chip off. Where the command cannot serve the design (the bond
pads in its top-layer item), the item stays open with a reason that starts
with `tool:`, and `scripts/routing_layers.py` stands in.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off's function checks on the RTL for both grades, the vectors held to their generator, each 160 MHz case spoiled once (`make cases-spoiled`), the 140 MHz constraints held to their generator (`make grade-sdc-current`), the gate-enable check and its self-test, synthesis, placement through global placement with the flow's checks, the floorplan check, equivalence of the placed netlist and sign-off's early constraint checks |
| `make unit` | The four unit benches |
| `make synth`, `make place`, `make final` | Synthesis, placement, and the routed, sealed and filled layout in `build/flow/` |
| `make signoff` | Everything from a clean checkout to GDS, the hand-off views, the whole sign-off of both grades side by side with `--record`, the kit's extra DRC rules (in the background), the project's own checks with their self-tests, the density report, the final netlist's equivalence, the unit benches, the gate-enable check and the survivor proofs of both grades |
| `make function` | Sign-off's lock, design, bench and mutant checks of both grades on the RTL |
| `make grade-sdc` | The 140 MHz constraints, `constraints/func_140.sdc`, written from `constraints/func.sdc` |
| `make gate-enable`, `make gate-enable-selftest` | Every clock gate passes an edge only under an open enable, in the chip runs `ring` and `workload`, in two and four states; and the check on a stuck enable and a wrong-phase latch |
| `make survivor-proofs` | The proofs of the mutant survivors, after sign-off's mutant check |
| `make extra-rules` | The kit's extra DRC rules on the final GDS (`signoff/pwmc_extra.toml`, four decks at a time, 92 minutes in the closing run of 3.0); `make signoff` starts them in the background once the GDS exists and waits for them at its end |
| `make fill-reports` | Density of every filled layer of the final GDS (whole die, lowest and highest 800 um window, against the kit's bounds) |
| `make views` | GDS, LEF, Liberty and SPEF for each corner, netlists, constraints and scan chain list in `build/views/`, each read back (`views-check`) |
| `make views-signoff`, `make views-signoff-140`, `make views-selftest` | The views against each grade's sign-off run of the same layout, and each read-back on a bad input |
| `make fault-response`, `make fault-response-selftest` | The time from a fault at the pin to every PWM pad low at each grade's period, from the final layout and a sign-off run's slow-corner parasitics; and the report on SDCs whose period is missing or wrong |
| `make repair-report` | The cells that the layout's repair resized or added, with their power in each grade's sign-off run |
| `make doc-pads` | The pad list, `doc/pads.rst`, from the final DEF, checked against the pinout |
| `make doc-picture` | The small picture of the routed chip above, `doc/layout.png`, from the final DEF |

The test command that CI runs is `make ci`.
