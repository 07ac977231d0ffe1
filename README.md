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

![Routed chip, run 18](doc/layout.png)

The routed chip (run 18, commit 814b917): eight SRAM banks in two tiers along the
north and south edges with their pins toward the centre, the crossbar and
lanes in the middle, TDM pads on the west and PWM pads on the east. The
closing run of release 1.2 (run 19, commit 38fd716) rebuilt the same final
DEF, so the picture was not drawn again.

Release 1.2 is the current release. It changes the fill of the GDS of
both layouts and nothing else: the poly fill now lies on the Activ fill's
raster and meets it only as the kit's fill rules allow, where 1.1's broke
the kit's extra rule GFil.j 13,375 times (`runs/19-fill-extra-rules.rst`).
Release 1.1 added a glitch filter on `fault_n` (the fault filter section of
the specification), so that the short pulses that switching couples onto the
fault line no longer turn the PWM pads low. It went in as an ECO on the
routed layout of release 1.0. The release notes give what each release
holds, its verdict and its known misses. The release run of 1.2
(`runs/19-closing-signoff.rst`) ended `SIGNOFF FAIL pwmc_eco1 (not signed off): 29 passed; failed: mutants, routing`:
at a release the two open items below fail.

You rebuild release 1.2 from a checkout of commit 38fd716 with `make
signoff NUM_CORES=8`, as its closing run did (run 19, 233 minutes on eight
threads). That one command builds the 1.0 layout, applies the ECO, and
signs off both.

Release 2.0 is under way on this branch. The fault filter is now part of the
sources (RTL, model, cases, bench and documents), so `make` lays out the
filter with the rest of the chip instead of adding it to the 1.0 layout,
and 2.0 recovers power at its causes with every target kept. Until its
closing run, the targets table below gives release 1.2's figures, and
"Work on 2.0" names the run and commit of each figure measured on this
branch.

## Targets and results

The figures come from the closing run of 1.2 (`runs/19-closing-signoff.rst`):
one `make signoff NUM_CORES=8` from a clean checkout of commit 38fd716 with
no build folder. It rebuilt the 1.0 layout to GDS (its final DEF and
database are identical to runs 17 and 18), applied the ECO (its DEF and
database identical to run 18's), and ran the whole sign-off of both
configurations (`signoff/pwmc.toml` for 1.0, `signoff/pwmc_eco1.toml` for
the ECO, both files of that commit) with the locked limits compared, in both modes at all three
corners, the project's own checks on both layouts, and the kit's extra DRC
rules on both GDS files. Every sign-off figure equals run 18's, since only
the fill changed. The ECO's sign-off ended
`SIGNOFF OPEN pwmc_eco1 (not signed off): 28 passed; open: mutants, routing`,
and the 1.0 sign-off the same as for release 1.0. **The chip is not signed
off**: every other check passes, and the two open items stand in
`signoff/pending` with their figures, so sign-off ends SIGNOFF OPEN, not
SIGNOFF PASS.

| Target (specification) | Required | Run 19 (38fd716) | Status |
|---|---|---|---|
| Core clock at the slow corner, 5% OCV, 200 ps setup uncertainty | 140 MHz (7.142 ns) | setup +0.563 ns; recovery passes | met |
| Hold at the fast corner, 50 ps uncertainty | >= 0 | +0.077 ns, worst of both modes (`func` and `scan`, fast) | met |
| Scan shift at 25 MHz on the clk pad | >= 0 | setup +16.78 ns; hold and removal pass, `rst_n` included | met |
| BCLK 24.576 MHz, ring clock 12.5 MHz, asynchronous | every crossing bounded | crossings (500) and constrained pass | met |
| TDM input delay to BCLK | 18 ns max, 2 ns min | sdc passes | met |
| Ring input and output delay | 35 ns | sdc passes | met |
| PWM clock-to-out from the clk pad into 10 pF | <= 12 ns | 7.66 ns at the slow corner (output delay -4.858 ns) | met |
| Clock slew (typical) and port skew | 150 ps; 2%/3% of the period | 58.1 ps; port skew 0.076 ns | met |
| Slew, capacitance, fanout | Liberty limits | electrical passes, no pin over | met |
| Bank read, every bank to every lane | 5 cycles | 5 registers deep for every bank, worst hop +1.01 ns from a macro clock to its data (floorplan note) | met |
| Near-square core at 52% utilization | 52% | 52.06% with the patched RTL (51.96% for 1.0, run 17), 1,606.08 x 1,606.50 um; die 5,425,023 um2 (at most 5,425,100) | met |
| 72 pads, 18 a side, pinout | as specified | `scripts/check_floorplan.py` and `flow/pad_list.py` pass | met |
| Signal routing on Metal1 to Metal5 | Metal5 at most | every wire on Metal1 to Metal5 (`scripts/routing_layers.py`) | met, sign-off item open (tool) |
| Static IR drop per rail | <= 3% | 0.385% on VDD, 0.443% on VSS, with the supply pads as sources | met |
| Grid within DC current limits | every element | every element of sign-off's grid model within its limit, worst 18.7% (a TopMetal2 pad pin), by `scripts/current_density.py` | met |
| GDS with seal ring and fill, DRC and LVS | clean | DRC (3 of 3), density rules and LVS (24 of 24) pass on both layouts; the kit's extra rules on both final GDS files: no marker (`signoff/pwmc_extra.toml` and `signoff/pwmc_eco1_extra.toml` of commit 38fd716) | met |
| Power in the workload's steady window | reported | 71.47 mW at the typical corner | reported |
| Throughput at 192 kHz | 32 edges per carrier | 32 (RTL bench) | met |
| Fixed latency, spread over restarts | <= 1 cycle | 0.305 at 192 kHz, 0.445 at 48 and 96 kHz (RTL bench) | met |
| Fault pulses of 6 clk periods or shorter | never act | pads, FAULT and `irq_n` unchanged at every phase tested (bench run `fault`); one exception in the first nine cycles after a core reset (specification) | met, with that exception |
| Fault of 9 clk periods or longer | every pad low within 12 cycles | at the 10th clk edge after the first sampling edge (bench); 81.9 ns, 11.5 periods, at the slow corner from the layout's delays | met |
| Size | about 31,000 cells | 37,422 synthesized with three lanes (planned size, see below) | met as planned |
| Coverage | 90% lines and branches | 100% and 100% | met |
| Mutants | 26 of 30, 14 of 20 | 25 of 30, 16 of 20; the five survivors proved to change no output (`scripts/survivors/`) | open |
| Gate-level simulation | every run, every start | every run passes on the synthesized and the final netlist, from three random starts and all ones | met |
| ECO on the 1.0 layout (1.2 only) | 1.0 cells stay | 32 cells added (at most 42), 0 moved, 0 resized, 70 nets rerouted (at most 88), ports, pins, pin order, outline and placement of 1.0 kept (`frozen`) | met |

The specification's first estimate was about 31,000 cells. The planned
size is about 37,300 cells with three filter lanes, the count that fixed
the outline at RTL freeze; the frozen RTL synthesizes to 37,294 cells and
the patched RTL to 37,422. The locked limits' 62,000 cells is a ceiling,
twice the first estimate, and sign-off holds the synthesized count to 1.5
times it.

Clock tree figures of the same run, sign-off's unless named: clk latency
2.02 ns and skew 0.141 ns at the slow corner; the registers' clock pins
span 2.074 to 2.217 ns, while the memories' clock pins arrive 0.545 ns
earlier on average (0.5 ns designed, the project's clock report). Setup
and hold are no thinner than 1.0's (+0.557 and +0.077 ns). The clock slew
is 2.8 ps above 1.0's 55.3 ps: the filter's flops hang on the two 1.0
clock leaves nearest them, whose extra load raised their pins' slew, the
filter's own state flop being the worst at 58.1 ps (limit 150 ps).

## Work on 2.0

| Step | Run, commit | Result |
|---|---|---|
| Fault filter rolled into the sources | commit 585957e | sign-off's lock, design and bench checks pass; the bench equals the one that release 1.1 ran on its patched copy |
| Vectors independent of the numerical library | commit 478a7d5 | byte-identical under the machine's Python, the tools' Python and the distribution's python3 with its numpy; `.ci/run` under `env -i` passed in 7 min 49 s |
| Power baseline, outline fixed at RTL freeze | run 21b, commit d729fd5 | 71.72 mW (1.2: 71.47 mW); setup -0.691 ns on one scheduler path (`runs/21-rollin-baseline.rst`) |
| Clock gates in the converter | run 22a, commit 99d3ac5 | 62.52 mW; setup +0.864 ns, hold +0.045 ns |
| Clock gates in the front end, register file and edge generators | run 22b, commit ebc61aa | 55.96 mW (goal 60.75 mW); setup +0.515 ns, hold +0.078 ns, clock skew 0.307 ns; mutants 24 of 30 (`runs/22-clock-gating.rst`) |
| Chip run `clamp` for the sticky clamp bits | CI run of commit 559f6e1 | mutants 25 of 30; the six bench runs took 51 s of processor time (sign-off's note; 46 s in an earlier bench check) |

On this branch the power goal of 2.0 is met on run 22b's layout, not yet
by a closing run: 55.96 mW against 60.75 mW. Its sign-off passed every check
but the record of 1.0's figures (three pending rows, until the closing run
of 2.0 records them anew) and the two open items. Short excerpts of the
sign-off reports of runs 21 and 22 are in `doc/excerpts/signoff-run21-22.txt`. Open on 2.0: the mutant draw on the gated RTL
caught 24 of 30 (bar 26); a new chip run, `clamp`, catches the one real
escape (clamp-clear), which brings it to 25 of 30, with four survivors
proved by `scripts/survivors/run.py` and one argued but not proved
(reciprocal-hold, see `signoff/pending`); with that run the six bench runs
take 46 to 51 s of processor time, over the plan's 40 s; the clock skew at the slow corner rose from 0.169 to
0.307 ns, with a weak buffer in the tree path to the mute synchronizer; the
hand-off views, the kit's extra rules, the closing `make signoff` and the
release run of 2.0 have not run. The gates were reviewed as an
architectural change (rows G1 to G3 of the design review record).

## What is closed and what is open

Closed: the RTL of every unit at full size (three filter lanes), its
bit-exact model and the chip testbench, which meets throughput (32 edges per
carrier) and the fixed latency (spread 0.445 cycles at most) with 100% line
and branch coverage; constraints for both modes; a floorplan at 52%
utilization that passes the project's floorplan and scan check; a routed,
sealed and filled layout that passes sign-off's timing in both modes at all
corners, its electrical, clock, crossing, equivalence, RTL comparison,
gate-level, antenna, grid, power and drop checks, DRC and LVS; the scan
shift through all three chains, the four-state run of the RTL and of the
final netlist, the bank read paths, the routing layers, the grid's current
densities and the pad ring against the pinout by the project's own checks;
the hand-off views, each read back by the tool that uses it. For 1.1 the
same, on the ECO's layout, with the fault filter's tests, the ECO netlist
proved equal to the patched RTL by sign-off and by the team's equivalence
tool, and the `frozen` check with its goals.

Open: one mutant short of the bar (25 of 30) in both releases. The five
survivors are the same mutations in both; `scripts/survivors/run.py`
proves for each that it changes no output and sees a nearby control
differ, where sign-off's proof runs under a fixed 20 s CPU limit that its
`patience` setting does not lengthen (a `tool:` row). And the top-layer
item, where sign-off counts the bond pads of the pad ring as routing above
Metal5 (`tool:`, with `scripts/routing_layers.py` standing in). The kit's extra DRC rules pass on both layouts since 1.2's fill
(`runs/19-closing-signoff.rst`).

Weaknesses: the memory clock lead spreads from 0.40 to 0.68 ns across the
banks at the tree stage, on estimated wires, about the designed 0.5 ns;
the flow's estimates before routing use per-layer capacitance fitted on
run 16 (15.6% mean error per net), and read setup worse than the routed
wires; the 1.0 ECO stage's hold repair after sizing up clock leaves has not
run on a case that needs it; the lowest 800 um window of Metal2 holds
26.08% against the 25% needed, by the project's own count. For 1.1: a
short fault pulse in the first nine cycles after a core reset sets FAULT
(the pads are low then anyway); the bench drives pins clear of clock edges,
so the 7 and 8 period cases where sampling decides are argued, not
simulated; four of the ECO's scan links run 130 to 510 um, since the chains
must stay balanced; the clock slew figure above. The fall of the grid's
worst current density from 54.2% (run 16) to 18.7% is now traced to the
clock tree's spread (`runs/17-current-density.rst`).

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
| `make extra-rules` | The kit's extra DRC rules on the final GDS (`signoff/pwmc_extra.toml`, four decks at a time, about three hours); `make signoff` starts them in the background once the GDS exists and waits for them at its end |
| `make fill-reports` | Density of every filled layer of the final GDS (whole die, lowest and highest 800 um window, against the kit's bounds) |
| `make views` | GDS, LEF, Liberty and SPEF for each corner, netlists, constraints and scan chain list in `build/views/`, each read back (`views-check`) |
| `make views-signoff`, `make views-selftest` | The views against a sign-off run of the same layout, and each read-back on a bad input |
| `make doc-pads` | The pad list, `doc/pads.rst`, from the final DEF, checked against the pinout |
| `make doc-picture` | The small picture of the routed chip above, `doc/layout.png`, from the final DEF |

The test command that CI runs is `make ci`.
