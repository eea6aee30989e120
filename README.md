# Lapua-TOE

Lapua-TOE is the receive fast path of a DPU's TCP offload engine: one flat
ASAP7 block at 1.0 GHz. It takes each segment from the parser as a descriptor
beat plus payload on a 256-bit AXI4-Stream, hashes the IPv4 4-tuple into a
1,024-entry connection table, runs header prediction, checks the TCP checksum
as the payload streams through, and sends the segment east to the host queue
or to firmware with a punt code. In-window segments that arrive early are
parked in an eight-entry tracker and drained behind the segment that fills
their gap. ACK requests leave by count or by timer, and a register ring on the
north edge installs, flushes and reads back connections. The block comes in
two outlines from one scan-inserted netlist: `lapua_toe` and `lapua_toe_strip`
(the same less a strip of about a sixteenth of the height at the north edge).

![Routed base revision](doc/images/lapua_toe.png)

*Routed base revision (make doc-images on the layout named below): context
macros west, payload macros east, the logic band above.*

**Status: not signed off.** Both revisions are routed and streamed to GDS from one
scan-inserted netlist, with no overflow, no router violations and timing met
in the layout tool at SS and FF. The whole sign-off run of the base
(`signoff run signoff/lapua_toe.toml --record`, started 2026-12-20 03:11 on
the layout of commit 0e36c20 and the bench of commit 846af67) had passed
lock, design, bench, coverage, size, structure, equiv, rtl, crossings,
placement, grid, lvs, parasitics, corners, slack (36 items: both modes, SS,
TT and FF, setup and hold), electrical, macros, routing, gatesim (22
items: synthesized and final netlists from three random starts and from all
ones) and power (antenna, frozen and rebuilt are not applicable) when this
README was written; its sdc, constrained, exceptions, clocks, ir, drc,
mutants, goals and record checks had not finished, so the base is
not signed off and runs/signoff.csv is not recorded yet. The strip revision
had a partial run (`--only lock,slack,clocks,electrical,placement,routing,frozen,grid,macros`):
slack (36 items, both modes, all corners), clocks, electrical, placement,
routing, grid, macros and lock passed, and frozen failed (see open items). The
earlier whole run on the layout of 02:07 passed slack (36 items),
parasitics, corners, routing, macros, placement, grid and lvs; its gatesim
and equiv failures came from the scan-reorder fault recorded in `runs/`,
since fixed, and it was stopped before power, ir and drc. Mutants (29 of 30, 20 of 20 in control logic) and
coverage (99.8% of lines, 99.4% of branches) pass in their own runs.

## Targets and results

Figures from the layouts of commit 0e36c20 (`make final`, base 03:04 to
03:10, strip 03:10 to 03:17 on 2026-12-20), the whole sign-off run of the
base on that layout (`signoff run signoff/lapua_toe.toml --record`, started
03:11, bench of commit 846af67), the strip's partial sign-off run (started
03:18), and the bench run named in
`doc/verification.rst`. Timing is at SS 0.63 V 100 C unless a corner is named.

| Target (specification) | Base `lapua_toe` | Strip `lapua_toe_strip` |
|---|---|---|
| Core clock 1.0 GHz, setup uncertainty 30 ps | sign-off: +108.5 ps SS, +218.0 ps TT, +273.6 ps FF (func); shift +670.9 ps SS | sign-off: +71.2 ps SS, +182.1 ps TT, +242.1 ps FF (func) |
| Hold, uncertainty 8 ps, at FF and SS | sign-off: +6.6 ps FF, +11.6 ps TT, +14.6 ps SS (func and shift) | sign-off: +10.1 ps FF, +14.5 ps TT, +26.2 ps SS (func) |
| Ring clock 250 MHz | flow: +1,672.8 ps setup | flow: +1,679.5 ps setup |
| Modes func and shift | both timed by sign-off, met | both timed by sign-off, met |
| West input 450 ps, east output 500 ps, ring 1.6 ns | sdc, constrained and exceptions clean at `--early` in both modes (synthesized netlist, commit 0e36c20) | same constraints |
| In-order latency at most 11 cycles, same for every beat | 11 and 11 (bench workload) | same netlist |
| One segment every two cycles | 2.000 cycles per segment | same netlist |
| 256 bits every cycle | 256.0 bits per cycle | same netlist |
| SLVT at most 28% of cells | 1.6% synthesized, 5.9% final | 4.6% final |
| Utilization 40% at the start; 48% after the strip | 39.8% start, 43.4% final | 47.1% start, 49.5% final |
| Static IR drop at most 3% per rail at SS | not finished (see status) | not run |
| About 47,000 cells | 48,950 logic cells at synthesis (`OOO_ENTRIES` = 8) | same netlist |
| 12 SRAM macros | 10: eight context, two payload (`OOO_ENTRIES` = 8) | 10 |
| Die, outline about 2:1 | 294.30 x 147.15 um (2.0:1) | 294.30 x 137.97 um |
| Routing M1 to M7, no overflow | no overflow, 0 router violations | no overflow, 0 router violations |
| Pins: west, east, south fixed, north shifted | | pin comparison PASS, north edge 9.18 um lower |


## Build and test

| Command | What it does |
|---|---|
| `make ci` | The test command (what `.ci/run` runs): sign-off's lock, design and bench checks, mutants, synthesis with its equivalence proof and early sign-off of both modes, the flow through placement with its target and connectivity checks, early sign-off of the placed design, the scan chain flush and the four-state reset test, and the project's own scripts against bad inputs. |
| `make signoff` | Both revisions from the RTL to GDS, the pin comparison, the layout target, connectivity, scan and reset checks, then the whole `signoff run` of each revision. |
| `make final` / `make final BLOCK=lapua_toe_strip` | The layout of one revision, stage by stage; a stage reruns only when its inputs' content changes. |
| `make synth`, `make bench`, `make mutants`, `make coverage` | One step alone. |
| `make model` | The Murphi models of the ring and of the update pipeline (outside CI; needs the `rumur` package). |
| `make doc-images` | The layout pictures in `doc/images`, from the routed layouts. |

`build/` holds every result and is never committed; it may be a link to a
cache folder. One `make signoff` rebuilds everything from a clean checkout.

Tools: the installed `signoff` command is the sign-off, and only its
SIGNOFF PASS counts as signed off. Synthesis, layout, simulation and
equivalence tools, their versions and which step each runs, are listed in
`tools/README.rst`. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`
and never copied into the repository.

## Documents

| Document | Contents |
|---|---|
| `doc/plan.rst` | The specification: pipeline, unit contract and each unit group. |
| `doc/interface.rst` | Ports, descriptor, tuser, punt codes, ACK word, ring frames, registers and reset, enough to verify from. |
| `doc/design_review.rst` | The review findings DR-1 to DR-11, their fixes and the runs that cover them. |
| `doc/verification.rst` | The bench, its runs and what each checks, mutants and coverage. |
| `doc/model_checking.rst` | The Murphi models and what they found. |
| `doc/floorplan.rst`, `doc/backend.rst`, `doc/dft.rst` | Floorplan derivation, layout stages, scan. |
| `runs/` | The run table and a record of each run that decided something. |

## Open items

Each item below is a miss or a check not run, with its reason. Items that a
sign-off check reports stand in `signoff/pending` with the same reasons.

- The strip revision has had only part of its sign-off (lock, placement,
  frozen, grid, macros and the timing checks named in `runs/`), not the whole
  run. Its `frozen` logic item fails: the strip's flow reorders the scan
  chains by its own clock leaves, which changes the scan input of 10,753
  flip-flops against the base's placed netlist. Its functional connectivity is
  unchanged at every stage (`make connectivity BLOCK=lapua_toe_strip`). Reusing
  the base's chain order is the next step.
- The strip revision starts at 47.1% by the utilization definition, not 48%:
  the strip comes off the logic band only, and the placeable block east of
  the payload macros keeps its height (`doc/floorplan.rst`).
- The design has 10 SRAM macros, not 12: trial synthesis gave 46,254 logic
  cells at `OOO_ENTRIES` = 8 and 53,126 at 12, so 8 entries (two payload
  macros) came nearest the planned 47,000 cells. The counts of every depth
  tried are in `runs/2026-12-19_trial_synthesis.rst`.
- The fakeram macros have typical timing views only and no layout: their
  paths are estimates (10% derate), and LVS takes them as black boxes at
  their LEF pins.
- The SRAM clock pins arrive about 50 ps after the registers' (up to 355 ps
  at SS); they hang on the register tree but are not scheduled against their
  launching registers.
- One mutant survives (a reset term of the `m_punt` output buffer's entry 0
  clock gate); it changes only `m_punt` data while `tvalid` is low, which the
  specification leaves free (`doc/verification.rst`).
- The flush test's own failure cases take about eight minutes and run in
  `make test-scripts-slow`, not in CI. The synthesis equivalence proof's
  failure case ended in no answer (exit 2) after 17 minutes rather than a
  clear failure.

## RTL freeze

The RTL is frozen at commit 846af67 (its last change is the context path's
access lane, commit 9d76ccb): the sign-off and layout runs since then called
for no RTL change. At the 40% starting utilization the base die is 294.30 x
147.15 um (43,306 um2) and the strip revision's 294.30 x 137.97 um
(40,605 um2). Later RTL changes need a reason from a report, a review or a
failing test.

