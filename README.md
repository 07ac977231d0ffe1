# Chegutu-PWMC

Chegutu-PWMC is an eight-channel, naturally sampled PWM controller for
automotive class-D amplifiers, built as a full chip in IHP SG13G2 with a
72-pad ring. It receives eight 24-bit channels over TDM at 48 to 192 kHz,
converts them to the time base of a 364.583 kHz triangle carrier with a
64-tap, 128-phase polyphase filter, solves each channel's crossings with
the carrier by Newton's method on a cubic, requantizes every edge to a
140 MHz clock tick with second-order error feedback, and drives sixteen
PWM pads (BD modulation, two legs for each external full bridge).
Configuration and the coefficient table arrive over a daisy-chained
register ring.

![Routed chip, run 23b](doc/layout.png)

The routed chip of release 2.0 (run 23b, commit ef8c9ad): eight SRAM banks
in two tiers along the north and south edges with their pins toward the
centre, the crossbar and lanes in the middle, TDM pads on the west and PWM
pads on the east.

Release 2.0 is the current release. It holds the fault filter of release
1.1 in the sources, laid out with the rest of the chip, and it draws 55.96
mW on the workload at the typical corner, 21.7% less than release 1.2's
71.47 mW. The saving comes from 75 clock gates on registers that load
under an enable and hold their value in most cycles (the release notes
give each group and its cause). The pinout, the outline and every target
of the specification are kept. The closing run (run 23b) ended
`SIGNOFF OPEN pwmc (not signed off): 27 passed; open: mutants, routing`.
The release run on its build ended
`SIGNOFF FAIL pwmc (not signed off): 28 passed; failed: mutants, routing`:
at a release the two open items below fail.

You rebuild release 2.0 from a checkout of commit ef8c9ad with `make
signoff NUM_CORES=8`, as its closing run did (`runs/23-closing-signoff.rst`).
Release 1.2, the fault filter added by ECO to the 1.0 layout, is rebuilt
the same way from a checkout of commit 38fd716 (run 19, 233 minutes on
eight threads). That command builds the 1.0 layout, applies the ECO, and
signs off both.

## Targets and results

The figures come from the closing run of 2.0 (run 23b,
`runs/23-closing-signoff.rst`): one `make signoff NUM_CORES=8` from a clean
checkout of commit ef8c9ad with no build folder. It built the layout from
synthesis to a sealed and filled GDS, wrote and read back the hand-off
views, and ran the whole sign-off (`signoff/pwmc.toml`, with the locked
limits compared) in both modes at all three corners with `--record`, the
project's own checks with their self-tests, the density report, the final
netlist's equivalence, the unit benches, the survivor proofs and the kit's
extra DRC rules. **The chip is not signed off**: every other check passes,
and the two open items stand in `signoff/pending` with their figures, so
sign-off ends SIGNOFF OPEN, not SIGNOFF PASS. The last column gives
release 1.2's figure (run 19) where it differs.

| Target (specification) | Required | Run 23b (ef8c9ad) | Status | 1.2 (run 19) |
|---|---|---|---|---|
| Core clock at the slow corner, 5% OCV, 200 ps setup uncertainty | 140 MHz (7.142 ns) | setup +0.515 ns; recovery passes | met | +0.563 ns |
| Hold at the fast corner, 50 ps uncertainty | >= 0 | +0.078 ns, worst of both modes (`func` and `scan`, fast) | met | +0.077 ns |
| Scan shift at 25 MHz on the clk pad | >= 0 | setup +15.87 ns; hold and removal pass, `rst_n` included | met | +16.78 ns |
| BCLK 24.576 MHz, ring clock 12.5 MHz, asynchronous | every crossing bounded | crossings (500) and constrained pass | met | |
| TDM input delay to BCLK | 18 ns max, 2 ns min | sdc passes | met | |
| Ring input and output delay | 35 ns | sdc passes | met | |
| PWM clock-to-out from the clk pad into 10 pF | <= 12 ns | 8.09 ns at the slow corner (output delay -4.858 ns) | met | 7.66 ns |
| Clock slew (typical) and port skew | 150 ps; 2%/3% of the period | 59.4 ps; port skew 0.081 ns (`func`), 0.212 ns (`scan`) | met | 58.1 ps; 0.076 ns |
| Slew, capacitance, fanout | Liberty limits | electrical passes, no pin over | met | |
| Bank read, every bank to every lane | 5 cycles | 5 registers deep for every bank, worst hop +0.90 ns from a macro clock to its data (floorplan note) | met | +1.01 ns |
| Near-square core at 52% utilization | 52% | 51.29%, 1,606.08 x 1,606.50 um; die 5,425,023 um2 (at most 5,425,100) | met | 52.06% |
| 72 pads, 18 a side, pinout | as specified | `scripts/check_floorplan.py` and `flow/pad_list.py` pass | met | |
| Signal routing on Metal1 to Metal5 | Metal5 at most | every wire on Metal1 to Metal5 (`scripts/routing_layers.py`) | met, sign-off item open (tool) | |
| Static IR drop per rail | <= 3% | 0.324% on VDD, 0.363% on VSS, with the supply pads as sources | met | 0.385%, 0.443% |
| Grid within DC current limits | every element | every element of sign-off's grid model within its limit, worst 15.2% (a TopMetal2 pad pin), by `scripts/current_density.py` | met | 18.7% |
| GDS with seal ring and fill, DRC and LVS | clean | DRC (3 of 3), density rules and LVS (24 of 24) pass; the kit's extra rules (863 rules, `signoff/pwmc_extra.toml`) on the final GDS: no marker | met | no marker |
| Power in the workload's steady window | reported; at most 60.75 mW as release 2.0's goal (15% below 1.2) | 55.96 mW at the typical corner | met | 71.47 mW |
| Throughput at 192 kHz | 32 edges per carrier | 32 (RTL bench) | met | |
| Fixed latency, spread over restarts | <= 1 cycle | 0.305 at 192 kHz, 0.445 at 48 and 96 kHz (RTL bench) | met | |
| Fault pulses of 6 clk periods or shorter | never act | pads, FAULT and `irq_n` unchanged at every phase tested (bench run `fault`); one exception in the first nine cycles after a core reset (specification) | met, with that exception | |
| Fault of 9 clk periods or longer | every pad low within 12 cycles | at the 10th clk edge after the first sampling edge (bench); 82.3 ns, 11.5 periods, at the slow corner from the layout's delays (`make fault-response`) | met | 81.9 ns |
| Size | about 31,000 cells | 34,760 synthesized with three lanes (planned size, see below) | met as planned | 37,422 |
| Coverage | 90% lines and branches | 100% and 100% | met | |
| Mutants | 26 of 30, 14 of 20 | 25 of 30, 16 of 20; the five survivors proved to change no output (`scripts/survivors/`) | open (tool) | 25 of 30 |
| Gate-level simulation | every run, every start | every run passes on the synthesized and the final netlist, from three random starts and all ones | met | |

The specification's first estimate was about 31,000 cells. The planned
size is about 37,300 cells with three filter lanes, the count that fixed
the outline at RTL freeze. With the clock gates the RTL synthesizes to
34,760 cells, since a gate replaces the enable multiplexers of the
registers behind it. The locked limits' 62,000 cells is a ceiling, twice
the first estimate, and sign-off holds the synthesized count to 1.5 times
it.

Clock tree figures of the same run, sign-off's unless named: clk latency
2.22 ns and skew 0.307 ns at the slow corner (1.2: 2.02 and 0.141 ns). The
registers' clock pins span 2.258 to 2.580 ns, and the memories' clock pins
arrive 0.504 ns earlier than the registers on average (0.5 ns designed,
the project's clock report). The skew is larger than 1.2's because the
tree builder balances the 95 gated branches against the free ones only
coarsely, and the latest pins (the fault and mute synchronizers) sit
behind a `buf_1` in the tree. Every skew limit passes: port skew 0.081 ns
against 0.5 ns in `func`.

## Power

Sign-off's power at the typical corner on the workload's steady window, in
mW. The baseline (run 21b, commit d729fd5) is the rolled-in RTL laid out
with release 1.2's flow. It lies 0.35% above 1.2's 71.47 mW, whose record
keeps only the total.

| Group | Baseline, run 21b | 2.0, run 23b | Change |
|---|---|---|---|
| Total (`power_mw`) | 71.72 | 55.96 | -22.0% |
| Clock tree | 14.46 | 10.23 | -29.3% |
| Sequential | 36.72 | 25.37 | -30.9% |
| Combinational | 10.01 | 9.83 | -1.8% |
| Macros | 9.79 | 9.79 | 0 |
| Pads | 0.74 | 0.74 | 0 |
| Internal | 54.12 | 41.03 | -24.2% |
| Switching | 17.59 | 14.92 | -15.2% |
| Leakage | 0.014 | 0.013 | |

The flops and the clock leaves that drive them saved 15.6 mW of the 15.8:
2,951 flops that loaded under an enable, with outputs changing in fewer
than 6% of the cycles, took 16.0 mW before the gates stopped their clock
(`runs/21-rollin-baseline.rst`, `runs/22-clock-gating.rst`). The memories
are enabled only on real accesses already and were not changed.

## How 2.0 was reached

| Step | Run, commit | Result |
|---|---|---|
| Fault filter rolled into the sources | commit 585957e | sign-off's lock, design and bench checks pass; the bench equals the one that release 1.1 ran on its patched copy |
| Vectors independent of the numerical library | commit 478a7d5 | byte-identical under the machine's Python, the tools' Python and the distribution's python3 with its numpy; `.ci/run` under `env -i` passed in 7 min 49 s |
| Power baseline, outline fixed at RTL freeze | run 21b, commit d729fd5 | 71.72 mW; setup -0.691 ns on one scheduler path (`runs/21-rollin-baseline.rst`) |
| Clock gates in the converter | run 22a, commit 99d3ac5 | 62.52 mW; setup +0.864 ns, hold +0.045 ns |
| Clock gates in the front end, register file and edge generators | run 22b, commit ebc61aa | 55.96 mW; setup +0.515 ns, hold +0.078 ns; mutants 24 of 30 (`runs/22-clock-gating.rst`) |
| Chip run `clamp` for the sticky clamp bits | CI run of commit 559f6e1 | mutants 25 of 30 |
| Proof of the reciprocal-hold survivor | commit 312f35c | every survivor of the draw proved |
| First closing run | run 23a, commit e16e97c | the same layout and figures as run 22b; `SIGNOFF FAIL` on three pending rows of the record under which nothing failed once `--record` had written the new figures |
| Closing run | run 23b, commit ef8c9ad | `SIGNOFF OPEN`, as above |

Short excerpts of the sign-off reports are in `doc/excerpts/` (runs 21 and
22, and the closing run 23b). The clock gates were reviewed as an
architectural change (rows G1 to G3 of the design review record).

## What is closed and what is open

Closed: the RTL of every unit at full size (three filter lanes) with the
fault filter and 95 clock gates, its bit-exact model and the chip testbench
(six runs), which meets throughput (32 edges per carrier) and the fixed
latency (spread 0.445 cycles at most) with 100% line and branch coverage;
constraints for both modes; a floorplan at 52% utilization that passes the
project's floorplan and scan check; a routed, sealed and filled layout that
passes sign-off's timing in both modes at all corners, its electrical,
clock, crossing, equivalence, RTL comparison, gate-level, antenna, grid,
power and drop checks, DRC, LVS and the kit's extra DRC rules, and the
power goal of 60.75 mW; the
scan shift through all three chains, the four-state run of the RTL and of
the final netlist, the bank read paths, the routing layers, the grid's
current densities and the pad ring against the pinout by the project's own
checks; the hand-off views, each read back by the tool that uses it.

Open: one mutant short of the bar (25 of 30). The five survivors change
no pin. `scripts/survivors/run.py` proves each and sees a nearby control
differ, where sign-off's proof runs under a fixed 20 s CPU limit that its
`patience` setting does not lengthen (a `tool:` row). A clock gate's
enable stuck at 1 changes power only, so each gate adds such a mutant to
the draw. And the top-layer item, where sign-off counts the bond pads of
the pad ring as routing above Metal5 (`tool:`, with
`scripts/routing_layers.py` standing in). The kit's extra DRC rules pass on
the 2.0 GDS, as on 1.2's.

Weaknesses: the six bench runs took 33.6 s in the closing run's bench
check, within the plan's 40 s, but 46 to 53 s in earlier checks on a
busier machine (run 23a, where sign-off noted that this slows its
gate-level and mutant checks), because the `clamp` run loads the whole
coefficient table. Folding the clamp check into a run that loads the table
anyway would give margin, and is not done. The clock skew figure above. The flow's own setup figure reads the scan-mode reset bypass
(-0.73 ns) where sign-off, with the test controls held, reads +0.515 ns.
The memory clock lead spreads across the banks at the tree stage, on
estimated wires, about the designed 0.5 ns; the flow's estimates before
routing use per-layer capacitance fitted on run 16 (15.6% mean error per
net), and read setup worse than the routed wires; the lowest 800 um window
of Metal2 holds 26.67% against the 25% needed, by the project's own
count. A short fault pulse in the first nine cycles after a core reset
sets FAULT (the pads are low then anyway); the bench drives pins clear of
clock edges, so the 7 and 8 period cases where sampling decides are argued,
not simulated. The gate-enable check in simulation that the design review
proposed (no gated edge after a closed enable) is not written.

The chip is one flat level with no hardened partition, so sign-off's own
timing of the whole layout is its flat timing, and the project has no
separate flat-timing script.

The outline was fixed at RTL freeze (commit 942f691): core 1,606.08 x
1,606.50 um, die 2,326.08 x 2,332.26 um, as the specification states.
Release 2.0 keeps it and the pinout.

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
| `make ci` | The test command: sign-off's function checks on the RTL, the vectors held to their generator, synthesis, placement through global placement with the flow's checks, the floorplan check, equivalence of the placed netlist and sign-off's early constraint checks |
| `make unit` | The four unit benches |
| `make synth`, `make place`, `make final` | Synthesis, placement, and the routed, sealed and filled layout in `build/flow/` |
| `make signoff` | Everything from a clean checkout to GDS, the hand-off views, the whole sign-off with `--record`, the kit's extra DRC rules (in the background), the project's own checks with their self-tests, the density report, the final netlist's equivalence, the unit benches and the survivor proofs |
| `make survivor-proofs` | The proofs of the mutant survivors, after sign-off's mutant check |
| `make extra-rules` | The kit's extra DRC rules on the final GDS (`signoff/pwmc_extra.toml`, four decks at a time, 86 minutes in the closing run of 2.0); `make signoff` starts them in the background once the GDS exists and waits for them at its end |
| `make fill-reports` | Density of every filled layer of the final GDS (whole die, lowest and highest 800 um window, against the kit's bounds) |
| `make views` | GDS, LEF, Liberty and SPEF for each corner, netlists, constraints and scan chain list in `build/views/`, each read back (`views-check`) |
| `make views-signoff`, `make views-selftest` | The views against a sign-off run of the same layout, and each read-back on a bad input |
| `make fault-response` | The time from a fault at the pin to every PWM pad low, from the final layout and a sign-off run's slow-corner parasitics |
| `make doc-pads` | The pad list, `doc/pads.rst`, from the final DEF, checked against the pinout |
| `make doc-picture` | The small picture of the routed chip above, `doc/layout.png`, from the final DEF |

The test command that CI runs is `make ci`.
