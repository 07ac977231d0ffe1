# Working on Chegutu-PWMC

This page holds the team's house rules. Read it before your first change.

## Repository layout

| Folder | What goes there |
|---|---|
| `rtl/` | SystemVerilog of the chip, one module per file, with `pwmc_chip` (pad ring) and `pwmc_core` on top |
| `model/` | The bit-exact reference model and the generator of the bench's cases |
| `tb/` | The chip testbench and its test plan |
| `tests/` | Unit benches in `tests/unit/`, the generated cases of the chip bench in `tests/cases/`, and the four-state bench |
| `constraints/` | Timing constraints, one SDC for each mode (`func`, `scan`) |
| `flow/` | Floorplan, pad ring, grid, scan, placement, clock tree, routing, ECO, GDS and hand-off view scripts, and their settings |
| `scripts/` | The project's own checks, those that sign-off does not make |
| `signoff/` | Sign-off configuration, the locked limits and the list of open items |
| `doc/` | Specification, interface description, integration notes, pad list, floorplan note and design review record, in reStructuredText |
| `runs/` | The table of layout runs and a record of each run that decided something |
| `tools/` | Everything that names the team's synthesis, layout, simulation and equivalence tools |

Everything that names one of those four tools, or holds their commands,
options or messages, lives in `tools/`: the make include, the synthesis
script, hooks, log excerpts and a README with their versions and the step
each one runs. Nothing else goes there. Constraints and the layout scripts
and settings stay outside it and use only OpenROAD's commands and
variables. Elsewhere, write "synthesis", "the router" or "the simulator".
Change `tools/` in commits of its own.

## Code and scripts

- A source file starts with a title of a few words and nothing else. Do not
  open a file with a summary of its ports, options or steps.
- Use whole words for new names. Loop indices, symbols and the usual
  abbreviations are fine.
- Leave routine code uncommented. Most comments are short labels without a
  full stop that name the step below, starting with a verb. Write a
  sentence or two only where a reader would be surprised (a hazard, a
  workaround, a timing exception, an odd value), saying what is done and
  why.
- Separate steps with a blank line. Set a variable near its first use, and
  write a procedure only for work that repeats.
- RTL is hand-written and pipelined for its clock, one statement per line.
  SRAMs, clock gates and synchronizers sit behind wrappers.
- A flow script is mostly plain tool commands. Constraints are grouped by
  clock and interface, settings by flow stage.
- Every timing exception carries a written reason right above it.
- Scripts and tests print their progress as they run and end with a clear
  verdict.
- Every check you add must be seen to fail once on a bad input. A check
  that cannot run (missing tool, file or report section) fails.

## Documents

- Write for the team, as a user guide that addresses the reader as "you".
  Start with the design, not with an outline, and describe normal
  operation before special cases.
- Keep it short, in plain sentences with the usual headings. Put ports,
  registers and results in tables.
- Give each number or rule that verification needs once. Leave out what
  every engineer in the field knows. Derive the main sizes and margins.
- Cite a document by its title and section, never by file name.
- Say what was run and what was not, and mark figures that rest on an
  abstract or typical-only model as estimates. Never make up an author,
  date, review, result or experiment.

## Releases

A release is rebuilt from its commit with `make signoff`, so every file it
needs stays in that commit. Release 3.1, both speed grades on one layout,
is rebuilt from commit dd4b454, release 3.0 from commit 56a4e90, and
release 2.0 from commit ef8c9ad.
Release 1.2, the last one made as an ECO on a routed layout, is rebuilt
from commit 38fd716. A change for the next
release goes into the sources themselves, and the layout is built again from
them. Keep the pinout and the outline unless the specification changes.

## Run records

Keep one row per run in the run table (stage reached, WNS, TNS, hold,
overflow, DRC count, area), and a short record for each run that decided
something, failed runs included. A few paragraphs on cause and fix are
enough, with some lines quoted from the reports, a before and after table,
and what failed or was not checked.

## Commits

Write the subject as a short imperative sentence without a full stop, for
example "Set Metal2's open fill tiles 0.6 um apart". Commit messages speak
of synthesis, the router or the simulator, never of the tools by name.
Commit no PDK files, netlists, databases, GDS, SPEF or logs, and no
reference document or outside data set.
