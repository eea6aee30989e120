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

**Status: the base is signed off (SIGNOFF PASS). The strip revision passes every sign-off check but record (see below), so it is not signed off.** The RTL, one scan-inserted netlist and both layouts are
at commit fd90792, RTL of commit 2491e1b (layouts made with `make final` on 2026-12-20:
base 09:37 to 09:41, strip 09:23 to 09:25). The whole sign-off run
of the base (`signoff run signoff/lapua_toe.toml --record`, started 09:41)
ended SIGNOFF PASS: 28 checks passed; frozen, antenna (the kit has no antenna rules), rebuilt, levels and faults do not apply, and record wrote `runs/signoff.csv`, and that of the strip (`signoff run
signoff/lapua_toe_strip.toml`, started 10:13) ended SIGNOFF FAIL on record alone: 29 checks passed, and record failed because `runs/signoff.csv` has no row for the strip, whose run was made without `--record` (pending row; a whole run with `--record` writes it); antenna, rebuilt, levels and faults do not apply. Both runs
cover both modes (func and shift) at SS, TT and FF and every group of
checks; `runs/signoff.csv` holds the base run's record, and
`runs/signoff/` short excerpts of both reports.

## Targets and results

Sign-off figures are from the two whole runs named above; "flow" figures
from the flow's own reports on the same layouts (`make final`, `make
measure`, `make final-targets`); bench figures from the bench check of the
base run. Timing is at SS 0.63 V 100 C unless a corner is named.

| Target (specification) | Base `lapua_toe` | Strip `lapua_toe_strip` |
|---|---|---|
| Core clock 1.0 GHz, setup uncertainty 30 ps | sign-off: +48.2 ps SS, +164.3 ps TT, +225.5 ps FF (func); +551.6 ps SS (shift) | sign-off: +26.2 ps SS, +173.9 ps TT, +235.0 ps FF (func); +695.6 ps SS (shift) |
| Hold, uncertainty 8 ps | sign-off: +9.1 ps FF, +13.1 ps TT, +24.5 ps SS (func and shift) | sign-off: +5.0 ps FF, +8.2 ps TT, +16.0 ps SS (func and shift) |
| Ring clock 250 MHz | met (sign-off slack and clocks) | met |
| Modes func and shift | both timed by sign-off, met | both timed, met |
| West input 450 ps, east output 500 ps, ring 1.6 ns | sdc, constrained and exceptions pass (sign-off, 23, 19 and 3 items) | sdc, constrained and exceptions pass (sign-off, 23, 19 and 3 items) |
| In-order latency at most 11 cycles, same for every beat | 11 and 11 (bench workload) | same netlist |
| One segment every two cycles | 2.000 cycles per segment | same netlist |
| 256 bits every cycle | 256.0 bits per cycle | same netlist |
| SLVT at most 28% of cells | 1.65% synthesized | same netlist |
| Utilization 40% at the start; 48% after the strip | 39.89% start, 43.86% final (flow) | 47.10% start, 51.78% final (flow) |
| Static IR drop at most 3% per rail at SS | VDD 2.60% (16.4 mV), VSS 2.65% (16.7 mV), sign-off | VDD 2.54% (16.0 mV), VSS 2.36% (14.9 mV), sign-off |
| Power at SS | 78.7 mW on the workload run (SRAMs 56.4, registers 10.9, logic 6.7, clock 4.8; leakage 2.4 of the total), sign-off | 78.2 mW on the workload run (SRAMs 56.4, registers 10.8, logic 6.9, clock 4.1; leakage 2.3 of the total), sign-off |
| About 47,000 cells | 49,574 cells at synthesis (15,503 flip-flops, `OOO_ENTRIES` = 8), 59,574 placed with tree, repair and taps | 68,497 (more delay cells on the shift paths of the base chain order) placed |
| 12 SRAM macros | 10: eight context, two payload (`OOO_ENTRIES` = 8) | 10 |
| Die, outline about 2:1 | 294.84 x 147.42 um, 43,465 um2 (2.0:1) | 294.84 x 138.24 um, 40,759 um2 |
| Core | 292.68 x 144.18 um, 42,199 um2 | 292.68 x 135.00 um, 39,512 um2 |
| Routing M1 to M7 | no gcell edge short of tracks, 0 router violations, sign-off routing pass | no gcell edge short of tracks, 0 router violations, sign-off routing pass |
| DRC and LVS | DRC 0 violations (deck on a sample of windows), LVS pass (SRAMs as black boxes) | DRC 0 violations (deck on a sample of windows), LVS pass (SRAMs as black boxes) |
| Clock trees (flow, own extraction, SS, late rising arrival) | clk: registers 346.3 to 367.3 ps (21.0 ps spread), SRAM pins 365.6 to 379.8 ps; ring_clk 250.8 to 257.5 ps | clk: registers 293.1 to 321.1 ps (28.0), SRAM pins 320.5 to 327.6 ps; ring_clk 239.2 to 251.4 ps |
| Wire length (flow) | 790.8 mm (790.0 mm by sign-off) | 767.3 mm (766.5 mm by sign-off) |
| Pins: west, east, south fixed, north shifted | | pin comparison PASS, north edge 9.18 um lower |


## Build and test

| Command | What it does |
|---|---|
| `make ci` | The test command (what `.ci/run` runs): sign-off's lock, design and bench checks, mutants, synthesis with its equivalence proof and early sign-off of both modes, the flow through placement with its target and connectivity checks, early sign-off of the placed design, the scan chain flush and the four-state reset test, and the project's own scripts against bad inputs. |
| `make signoff` | Both revisions from the RTL to GDS, the pin comparison, the layout target, connectivity, scan and reset checks, then the whole `signoff run` of each revision. |
| `make final` / `make final BLOCK=lapua_toe_strip` | The layout of one revision, stage by stage; a stage reruns only when its inputs' content changes. |
| `make synth`, `make bench`, `make mutants`, `make coverage` | One step alone. |
| `make model` | The Murphi models of the ring and of the update pipeline (outside CI; needs the `rumur` package). |
| `make measure` / `make measure BLOCK=lapua_toe_strip` | Clock insertion and spread of each tree over every register and SRAM clock pin, and wire length, on the final layout (`build/BLOCK/final/measure.txt`). |
| `make doc-images` | The layout pictures in `doc/images`, from the routed layouts. |

`build/` holds every result and is never committed; it may be a link to a
cache folder. One `make signoff` rebuilds everything from a clean checkout.
The simulator takes about 20 minutes at -O1 to compile the bench, which
sign-off's bench, coverage, mutant and gate-level checks each do.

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
| `doc/design_review.rst` | The review findings DR-1 to DR-16 (DR-12 to DR-16 from a second reading of the plan), their fixes and the runs that cover them. |
| `doc/verification.rst` | The bench, its runs and what each checks, mutants and coverage. |
| `doc/model_checking.rst` | The Murphi models and what they found. |
| `doc/floorplan.rst`, `doc/backend.rst`, `doc/dft.rst` | Floorplan derivation, layout stages, scan. |
| `runs/` | The run table, a record of each run that decided something, `signoff.csv` (the base's sign-off record) and `signoff/` (excerpts of the whole sign-off reports). |


## Open items

Each item below is a miss, a weakness or a check not run, with its reason.
Items that a sign-off check reports stand in `signoff/pending` with the same
reasons; `signoff/pending` holds the strip's record item.

- The strip revision is not signed off: its whole run of 10:13 passed every
  check but record, since it was made without `--record` and
  `runs/signoff.csv` has no row for it (pending row). The next whole run of
  the strip with `--record` closes it.
- The SRAM clock pins are not scheduled against the registers that launch
  into them. Each SRAM hangs on a twin of its nearest leaf buffer and its
  clock arrives 0 to 13 ps after the latest register of the tree (base, SS,
  flow extraction); hold at the SRAM pins is met by delay cells, and
  sign-off's hold slack passes, but the hold budget of DR-11 is spent on
  buffers rather than on a scheduled clock.
- The design has 10 SRAM macros, not 12: trial synthesis gave 46,254 logic
  cells at `OOO_ENTRIES` = 8 and 53,126 at 12, so 8 entries (two payload
  macros) came nearest the planned 47,000 cells
  (`runs/2026-12-19_trial_synthesis.rst`).
- The strip revision starts at 47.10% by the utilization definition, not
  48%: the strip comes off the logic band only, and the placeable block east
  of the payload macros keeps its height (`doc/floorplan.rst`).
- The fakeram macros have typical timing views only and no layout: their
  paths are estimates (10% derate), and LVS and DRC take them as black boxes
  at their LEF pins.
- Global routing ends with no gcell edge short of tracks, but 346 edges (442
  tracks) in the base and 336 (420) in the strip are over the capacity as
  derated by 25%, at the west end of the logic band above the context macros
  and beside the payload macros; detailed routing then has 0 violations.
  What to try next is in `runs/2026-12-20_second_reading.rst`.
- Sign-off's DRC deck runs on a sample of the die's windows (90 of 450 in
  the base), as it is set up to; it found no violation in those windows, and the rest of the die was not
  run through the deck (`--seed` draws other windows).
- One mutant survives (a reset term of the `m_punt` output buffer's entry 0
  clock gate); it changes only `m_punt` data while `tvalid` is low, which the
  specification leaves free (`doc/verification.rst`). The mutants check
  passes (29 of 30, 20 of 20 in control logic).
- The review run's weaknesses (checks never seen to fail, a race the age
  test avoids rather than covers, cycle-exact ageing that seeds don't move)
  are listed in `doc/verification.rst`, "Second-reading cases".
- The flush test's own failure cases take about eight minutes and run in
  `make test-scripts-slow`, not in CI. The synthesis equivalence proof's
  failure case ended in no answer (exit 2) after 17 minutes rather than a
  clear failure.

## RTL freeze

The RTL is frozen at commit 2491e1b. Its last change is the older-ACK rule
in `ctx_update`, made for DR-16, a case of the second reading of the plan
that its directed test showed failing; the sign-off and layout runs since
then called for no RTL change. At the 40% starting utilization the base die
is 294.84 x 147.42 um (43,465 um2) and the strip revision's 294.84 x 138.24
um (40,759 um2). Later RTL changes need a reason from a report, a review or
a failing test.
