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

![Routed chip, run 26](doc/layout.png)

The routed chip of release 3.1 (run 26, commit 75012f5): eight SRAM banks
in two tiers along the north and south edges with their pins toward the
centre, the crossbar and lanes in the middle, TDM pads on the west and PWM
pads on the east.

Release 3.1 is the current release. It is release 3.0's chip, in the same
two speed grades on one layout: `clk` at 160 MHz (6.25 ns,
`signoff/pwmc.toml`) and at 140 MHz (7.142 ns, `signoff/pwmc_140.toml`),
with the same die, pinout, outline and function. At 160 MHz the carrier
runs at 416.67 kHz (clk / 384) and the fault filter's times shrink with the
period; the specification's speed grades section gives both grades'
figures. Two things changed from 3.0. The core ring's VDD and VSS wires
stand 5 um apart, not 3 um, so that the ring meets the kit's recommended
rule TM2.bR (5 um beside a TopMetal2 line wider than 5 um over a run of
more than 50 um), which 3.0's ring broke on its north and south sides and
which sign-off's drc check does not report; `make tm2-wide-space` now
checks it on the final GDS. And both latency runs end on a table whose
first and last taps are not 0, so that a filter that drops its first or
last product fails at the pads. The closing run (run 26) ended `SIGNOFF
OPEN pwmc (not signed off): 27 passed; open: mutants, routing` for the
160 MHz grade and `SIGNOFF OPEN pwmc_140 (not signed off): 27 passed; open:
mutants, routing` for the 140 MHz grade. The release runs on its build ended `SIGNOFF FAIL pwmc (not signed off): 28 passed; failed: mutants, routing` and `SIGNOFF FAIL pwmc_140 (not signed off): 28 passed; failed: mutants, routing`: at a release the two open items below fail.

You rebuild release 3.1 from a checkout of commit dd4b454 with `make
signoff NUM_CORES=8`. Its closing run (run 26, `runs/26-closing-signoff.rst`)
ran that command at commit 75012f5, where the new TM2.bR step's self-test
could not write its report; dd4b454 changes only that script's paths, and
both its targets passed on run 26's build. Release 3.0 is rebuilt the same
way from commit 56a4e90 (run 25), release 2.0 from commit ef8c9ad (run
23b, 94 minutes), and release 1.2, the fault filter added by ECO to the 1.0
layout, from commit 38fd716 (run 19, 233 minutes). Release 1.2's command
builds the 1.0 layout, applies the ECO, and signs off both. Releases 1.0 to
3.0 were drawn with the 3 um ring and break TM2.bR; it was measured on
3.0's rebuilt GDS only.

## Targets and results

The figures come from the closing run of 3.1 (run 26,
`runs/26-closing-signoff.rst`): one `make signoff NUM_CORES=8` from a clean
checkout of commit 75012f5 with no build folder. It built the layout from
synthesis to a sealed and filled GDS, wrote and read back the hand-off
views with both grades' constraints, and ran the whole sign-off of each
grade (both with the locked limits compared) in both modes at all three
corners with `--record`, the project's own checks with their self-tests,
the gate-enable check, the density report, the final netlist's
equivalence, the unit benches, the survivor proofs of both grades' mutant
draws and the kit's extra DRC rules. The TM2.bR check ran on the same
build at commit dd4b454, as above. **The chip is not signed off**: every
other check passes, and the two open items stand in `signoff/pending`
with their figures, so sign-off ends SIGNOFF OPEN, not SIGNOFF PASS. The
last column gives release 3.0's 160 MHz figure (run 25) where it differs.

| Target (specification) | Required | 160 MHz, run 26 | 140 MHz, run 26 | Status | 3.0 (run 25, 160 MHz) |
|---|---|---|---|---|---|
| Core clock at the slow corner, 5% OCV, 200 ps setup uncertainty | 6.25 ns; 7.142 ns | setup +0.054 ns; clocked paths +0.062 ns (scheduler write word to its port gate) | setup +0.946 (clocked paths +0.954) ns | met | +0.206 ns |
| Hold at the fast corner, 50 ps uncertainty | >= 0 | +0.075 ns, worst of both modes | +0.075 ns | met | +0.070 ns |
| Scan shift at 25 MHz on the clk pad | >= 0 | setup +16.44 ns; hold and removal pass, `rst_n` included | the same scan mode | met | +16.66 ns |
| BCLK 24.576 MHz, ring clock 12.5 MHz, asynchronous | every crossing bounded at one core period | crossings (500) and constrained pass | pass | met | |
| TDM input delay to BCLK, ring input and output delay | 18 ns max, 2 ns min; 35 ns | sdc passes | passes | met | |
| PWM clock-to-out from the clk pad into 10 pF | <= 12 ns (held to T + 4.858 ns) | 8.10 ns at the slow corner, within 11.108 ns | 8.10 ns, within 12.0 ns | met | 8.03 ns |
| `irq_n` from the clk pad | 14.284 ns | output setup +1.67 ns | passes | met | +1.62 ns |
| Clock slew (typical) and port skew | 150 ps; 2%/3% of the period | 54.4 ps; port skew 0.108 ns (`func`), 0.125 ns (`scan`) | the same tree | met | 54.5 ps; 0.012 ns, 0.179 ns |
| Slew, capacitance, fanout | Liberty limits | electrical passes, no pin over | passes | met | |
| Bank read, every bank to every lane | 5 cycles, no extra stage for the far bank | 5 registers deep for every bank, worst hop +0.600 ns from a macro clock to its data (C0, floorplan note) | 0.892 ns more | met | +0.736 ns (C2) |
| Near-square core at 52% utilization | 52% +- 1 | 51.42%, 1,606.08 x 1,606.50 um; die 5,425,023 um2 (at most 5,425,100) | same layout | met | |
| 72 pads, 18 a side, pinout | as specified | `scripts/check_floorplan.py` and `flow/pad_list.py` pass | same layout | met | |
| Signal routing on Metal1 to Metal5 | Metal5 at most | every wire on Metal1 to Metal5 (`scripts/routing_layers.py`) | same layout | met, sign-off item open (tool) | |
| Static IR drop per rail | <= 3% | 0.361% on VDD, 0.403% on VSS | 0.317% on VDD, 0.353% on VSS | met | 0.356%, 0.394% |
| Grid within DC current limits | every element | worst 16.9% (a Metal1 rail segment), by `scripts/current_density.py` at the 160 MHz currents | lower currents | met | 16.7% |
| GDS with seal ring and fill, DRC and LVS | clean | DRC (3 of 3), density rules and LVS (24 of 24) pass; the kit's extra rules (863 rules, `signoff/pwmc_extra.toml`) on the final GDS: no marker; TM2.bR (`make tm2-wide-space`): no marker | same GDS | met | TM2.bR: 2 markers (the core ring) |
| Power in the workload's steady window, typical corner | 60.75 mW at 140 MHz, 69.43 mW at 160 MHz (the same energy per cycle) | 64.22 mW | 56.30 mW | met | 63.34 mW |
| Throughput at 192 kHz | 32 edges per carrier | 32 (run `workload_160`) | 32 (run `workload`) | met | |
| Fixed latency, spread over restarts | <= 1 cycle | 0.408 at most (96 and 192 kHz; 48 kHz has one window) | 0.445 at most (0.305 at 192 kHz) | met | |
| Fault pulses that must never act (7T less the window) | never act | unchanged pads, FAULT and `irq_n` (run `fault_160`); 40 ns coupled pulses keep 2.75 ns of margin | the same (run `fault`), 8.99 ns of margin | met | |
| Fault to every pad low | within 12 cycles | 73.4 ns, 11.74 periods, against 75.0 ns (`make fault-response`) | 82.3 ns, 11.52 periods, against 85.7 ns | met | 73.1 ns |
| Size | about 31,000 cells | 35,127 synthesized with three lanes at 6.25 ns (planned size, see below) | same netlist | met as planned | |
| Coverage | 90% lines and branches | 99.72% and 98.96% | 100% and 100% | met | |
| Mutants | 26 of 30, 14 of 20 | 25 of 30, 16 of 20; release 2.0's five survivors, each proved to change no output (`scripts/survivors/`) | 25 of 30, 16 of 20; the same five survivors, proved | open (tool) | |
| Gate-level simulation | every run, every start | every run passes on the synthesized and the final netlist | every run passes on both netlists | met | |
| Bench time of a grade's runs | 40 s | 35.8 s in the closing run; 34.5 s in its release run | 41.2 s in the closing run, where both grades' sign-off ran side by side with the extra rules; 37.1 s in its release run | met at 160 MHz; missed at 140 MHz in the closing run | 38.9 s |

The specification's first estimate was about 31,000 cells. The planned
size is about 37,300 cells with three filter lanes, the count that fixed
the outline at RTL freeze. With the clock gates the RTL synthesizes to
35,127 cells at 6.25 ns, since a gate replaces the enable multiplexers of
the registers behind it. The locked limits' 62,000 cells is a ceiling,
twice the first estimate, and sign-off holds the synthesized count to 1.5
times it.

Clock tree figures of the same run, sign-off's: clk latency 2.15 ns and
skew 0.247 ns at the slow corner (3.0: 2.18 and 0.279 ns). The memories'
clocks lead their banks' registers by a target of 0.7 ns (2.0: 0.5 ns),
which gives the binding read hop its margin at 6.25 ns. Every skew limit
passes.

## Power

Sign-off's power at the typical corner on each grade's workload, in mW:
the 160 MHz grade on `workload_160` at 6.25 ns, the 140 MHz grade on 2.0's
`workload` at 7.142 ns, both on run 26's layout.

| Group | 3.0 at 140 MHz (run 25) | 3.1 at 140 MHz | 3.0 at 160 MHz (run 25) | 3.1 at 160 MHz |
|---|---|---|---|---|
| Total (`power_mw`) | 55.52 | 56.30 | 63.34 | 64.22 |
| Clock tree | 10.06 | 10.61 | 11.46 | 12.09 |
| Sequential | 25.37 | 25.43 | 28.91 | 28.98 |
| Combinational | 9.59 | 9.75 | 10.97 | 11.15 |
| Macros | 9.77 | 9.77 | 11.16 | 11.16 |
| Pads | 0.74 | 0.74 | 0.84 | 0.84 |
| Internal | 40.32 | 41.37 | 45.99 | 47.18 |
| Switching | 15.19 | 14.91 | 17.34 | 17.03 |
| Leakage | 0.013 | 0.013 | 0.013 | 0.013 |

At 160 MHz the chip draws 14.1% more than at 140 MHz on the same layout,
just below the 14.3% of the clock ratio, so the energy per cycle is about
the same. 3.1 draws 1.4% more than 3.0 in both grades, most of it in the
clock tree (+0.63 mW at 160 MHz), which the tree builder built anew on the
new placement; the RTL and the workload are 3.0's. The repair report
(`make repair-report`) counts what the layout's repair added for 6.25 ns:
1,057 cells upsized (303 of them scan flops) and 4,459 setup buffers,
2.15 and 2.31 mW at 160 MHz.

## How 3.1 was reached

| Step | Run, commit | Result |
|---|---|---|
| 3.0's sources rebuilt, TM2.bR checked by the rule as the kit's rule table states it | run 26a, commit 8a48df2 | 2 markers, the core ring's TopMetal2 sides (VDD and VSS wires 10 um wide, 3 um apart); the kit's own deck and sign-off's drc show none |
| Core ring nets 5 um apart; `make tm2-wide-space` with its self-test in `make signoff` | commit 75012f5 | no marker; the placement changed with the grid, and the flow's ECO stage closed setup (+0.017 ns, the flow's figure) |
| Both latency runs end on a table with tap 0 of phases 0 to 31 at 0x1000 | commit 14750a4 | a result register loaded one cycle early in the filter lane (the last product dropped) fails both grades' benches; 25 of 30 mutants in both draws, as before |
| Closing run | run 26, commit 75012f5 (TM2.bR check with dd4b454) | `SIGNOFF OPEN` for both grades, as above |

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
sign-off reports are in `doc/excerpts/` (runs 21, 22, 23b, 25 and 26).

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
checks, DRC, LVS, the kit's extra DRC rules and its recommended rule
TM2.bR (by the project's own check, since neither sign-off's drc nor the
kit's deck reports it), and both grades' power goals; the scan shift through all three chains, the four-state run of the
RTL and of the final netlist, the bank read paths, the routing layers,
the grid's current densities, the pad ring against the pinout and every
clock gate's enable by the project's own checks; the hand-off views, each
read back by the tool that uses it, with both grades' constraints.

Open, in both grades: one mutant short of the bar (25 of 30). The five
survivors change no pin. `scripts/survivors/run.py` proves each on both
grades' draws and sees a nearby control differ, where sign-off's proof
runs under a fixed 20 s CPU limit that its `patience` setting does not
lengthen (a `tool:` row, tried again in run 26 with signoff 1.6d). A clock gate's enable
stuck at 1 changes power only, so each gate adds such a mutant to the
draw. The gate-enable check (`make gate-enable`) takes the enable at the
gate's wrapper as its reference, so it cannot catch a stuck bit in the
expression that computes it, such as the lane-gate survivor. And the
top-layer item, where sign-off counts the bond pads of the pad ring as
routing above Metal5 (`tool:`, with `scripts/routing_layers.py` standing
in, the same 36 nets in run 26).

Weaknesses: the bench's 40 s for a grade's runs together is missed by the
140 MHz grade in the closing run. Its six runs took 41.2 s there, where the
two grades' sign-off commands ran side by side with the extra rules, and
37.1 s in its release run on the same build; sign-off notes the overrun,
which slows its gate-level and mutant checks, and fails nothing. The
160 MHz grade's five runs took 35.8 s there and 34.5 s in its release run. The
end-tap step added about 45,000 cycles to each latency run. Its latency run has one window at 48 kHz, so the spread
is checked at 96 and 192 kHz only. The clock skew is 0.247 ns: the tree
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
not simulated. The lowest 800 um window of Metal2 holds 26.27% against the
25% needed, by the project's own count. The kit's antenna deck with diodes left out
of the ratio, as sign-off's notes describe, found no marker on run 25's GDS
(KLayout, 16 min, after the run); sign-off itself does not run it, and it
was not run on 3.1's GDS. The setup margin at 160 MHz is +0.054 ns, down
from 3.0's +0.206 ns, on a placement that the grid change moved; the flow
needed its ECO stage's setup repair to close it. The project's TM2.bR check
covers that one recommended rule; the kit's other recommended rules
(MIM.gR, the npn rules, Pad.fR) are left to the kit's deck as sign-off
runs it, which was not checked against them here.

The chip is one flat level with no hardened partition, so sign-off's own
timing of the whole layout is its flat timing, and the project has no
separate flat-timing script.

The outline was fixed at RTL freeze (commit 942f691): core 1,606.08 x
1,606.50 um, die 2,326.08 x 2,332.26 um, as the specification states.
Releases 2.0, 3.0 and 3.1 keep it and the pinout.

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
| `make signoff` | Everything from a clean checkout to GDS, the hand-off views, the whole sign-off of both grades side by side with `--record`, the kit's extra DRC rules (in the background), the project's own checks with their self-tests, the density report, the final netlist's equivalence, the unit benches, the gate-enable check, the TM2.bR check and the survivor proofs of both grades |
| `make function` | Sign-off's lock, design, bench and mutant checks of both grades on the RTL |
| `make grade-sdc` | The 140 MHz constraints, `constraints/func_140.sdc`, written from `constraints/func.sdc` |
| `make gate-enable`, `make gate-enable-selftest` | Every clock gate passes an edge only under an open enable, in the chip runs `ring` and `workload`, in two and four states; and the check on a stuck enable and a wrong-phase latch |
| `make survivor-proofs` | The proofs of the mutant survivors, after sign-off's mutant check |
| `make extra-rules` | The kit's extra DRC rules on the final GDS (`signoff/pwmc_extra.toml`, four decks at a time, 92 minutes in the closing run of 3.0); `make signoff` starts them in the background once the GDS exists and waits for them at its end |
| `make tm2-wide-space`, `make tm2-wide-space-selftest` | The kit's recommended rule TM2.bR (5 um beside a TopMetal2 line wider than 5 um over a run of more than 50 um) on the final GDS, as its rule table states it; and the check on three drawn pairs of lines |
| `make fill-reports` | Density of every filled layer of the final GDS (whole die, lowest and highest 800 um window, against the kit's bounds) |
| `make views` | GDS, LEF, Liberty and SPEF for each corner, netlists, constraints and scan chain list in `build/views/`, each read back (`views-check`) |
| `make views-signoff`, `make views-signoff-140`, `make views-selftest` | The views against each grade's sign-off run of the same layout, and each read-back on a bad input |
| `make fault-response`, `make fault-response-selftest` | The time from a fault at the pin to every PWM pad low at each grade's period, from the final layout and a sign-off run's slow-corner parasitics; and the report on SDCs whose period is missing or wrong |
| `make repair-report` | The cells that the layout's repair resized or added, with their power in each grade's sign-off run |
| `make doc-pads` | The pad list, `doc/pads.rst`, from the final DEF, checked against the pinout |
| `make doc-picture` | The small picture of the routed chip above, `doc/layout.png`, from the final DEF |

The test command that CI runs is `make ci`.
