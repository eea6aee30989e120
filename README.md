# Lapua-TOE

Lapua-TOE is the receive fast path of a DPU's TCP offload engine: one flat
ASAP7 block at 1.0 GHz. It takes each segment from the parser as a descriptor
beat plus payload on a 256-bit AXI4-Stream, hashes the IPv4 4-tuple into a
1,024-entry connection table, runs header prediction, checks the TCP checksum
as the payload streams through, and sends the segment east to the host queue
or to firmware with a punt code. In-window segments that arrive early are
parked in an eight-entry tracker and drained behind the segment that fills
their gap. ACK requests leave by count or by timer, and a register ring on the
north edge installs, flushes and reads back connections. Each clock domain
has its own reset (`rst_n`, `ring_rst_n`), so either side can be reset alone.
The block comes in two outlines from one scan-inserted netlist: `lapua_toe`
and `lapua_toe_strip` (the same less a strip of 37 rows, 9.99 um, at the
north edge). Two ECO levels, `lapua_toe_eco` and `lapua_toe_strip_eco`, are
the same layouts with a scripted ECO that sends an immediate ACK request
(reason GAP) when a segment is parked out of order or fills all or part of a
gap, as TCP's receiver rules ask (interface specification, "GAP requests").

![Routed base revision](doc/images/lapua_toe.png)

*Routed base revision (make doc-images on the layout named below): context
macros west, payload macros east, the logic band above.*

**Status: release 2.0 in preparation (RTL of commit 2e2bd1a): all four levels signed off (SIGNOFF PASS in their recording runs); `make release-views` in a clean clone rebuilt all four layouts byte for byte and wrote their hand-off views; the whole runs with the release bars passed for the base and the strip ECO (SIGNOFF PASS, 2026-12-23), and have not ended for the strip and the base ECO. The last release made is 1.2, which carries the four defects below.**

Release 2.0 mends four defects that were seen at the block's ports (run
record `runs/2026-12-22_port_defects.rst`): the ACK timer ran on after
`ACK_TICK` was written 0, and with `m_ack_tready` low could stop the input
for good; the timer could act on an ACK-pending bit that a FLUSH or INSTALL
had just cleared; an INSTALL or FLUSH released segments that had parked
after its context write; and a connection receiving one segment every two
cycles held up its releases and age-outs, and every ring command behind
them, for as long as the traffic lasted. Each has a directed case in the
bench's review run, seen failing on the unmended RTL and passing on the
mended one. Both revisions were laid out again from the RTL with the
released flow (generation 1.1), and the GAP ECO's unchanged stage made the
two ECO levels on the new layouts. The recording runs (`signoff run
--record`, from 2026-12-22 21:36 in one build folder on commit 2e2bd1a;
sha256 of the layouts in `runs/release-2.0/layouts.sha256`) gave SIGNOFF
PASS for the base (28 checks passed) and the strip (29), with setup at SS
+20.2 and +55.0 ps, hold at FF +9.2 and +8.9 ps and power at SS 78.62 and
78.53 mW; antenna (the kit has no antenna rules), rebuilt, levels and
faults do not apply, and record does not apply to a recording run. No
target of the specification is missed by a sign-off check; the mutants
check passed with four survivors (26 of 30, bar 85%), three of which now
have directed cases that catch them: the mutants check on the bench with
them caught 29 of 30 (see "Open items"). The ECO levels' recording runs
(`signoff run --record -j 7`, 2026-12-23 03:21 to 06:24 on commit 7c654be,
the same layouts) gave SIGNOFF PASS for both (29 checks each, frozen 5 of 5
at 0 changes), with setup at SS +17.4 and +55.0 ps, hold at FF +9.7 and
+8.9 ps, power at SS 78.81 and 78.73 mW, and 29 of 30 mutants caught.

Releases 1.0 to 1.2 (commits 90a3d12, 23f93b2, b269e37) carry the four
defects; their manifests, sign-off excerpts and run records are kept in
`runs/` (see "Release").

## Targets and results

Sign-off figures are from the recording runs of release 2.0's layouts
(`signoff run --record`, 2026-12-22 21:36 to 00:14 for base and strip,
SIGNOFF PASS; `runs/signoff.csv`, excerpts `runs/signoff/*.release-2.0.txt`);
"flow" figures from the flow's own reports on the same layouts (`make
final`, `make measure`, `make final-targets`); bench figures from the bench
check of the base's run. Timing is at SS 0.63 V 100 C unless a corner is
named. Figures that rest on the SRAM models (typical views only, no layout)
are estimates.

| Target (specification) | Base `lapua_toe` | Strip `lapua_toe_strip` |
|---|---|---|
| Core clock 1.0 GHz, setup uncertainty 30 ps | sign-off: +20.2 ps SS, +142.8 ps TT, +211.3 ps FF (func); +696.6 ps SS (shift) | sign-off: +55.0 ps SS, +173.2 ps TT, +231.2 ps FF (func); +725.7 ps SS (shift) |
| Hold, uncertainty 8 ps | sign-off: +9.2 ps FF, +13.4 ps TT, +24.5 ps SS (func and shift) | sign-off: +8.9 ps FF, +14.4 ps TT, +24.9 ps SS (func and shift) |
| Ring clock 250 MHz | met (sign-off slack and clocks) | met |
| Modes func and shift | both timed by sign-off, met | both timed, met |
| West input 450 ps, east output 500 ps, ring 1.6 ns | sdc, constrained and exceptions pass (sign-off, 23, 19 and 3 items) | sdc, constrained and exceptions pass (sign-off, 23, 19 and 3 items) |
| In-order latency at most 11 cycles, same for every beat | 11 and 11 cycles from the input register to the output register (bench workload; the east handshake comes 12 edges after the west one) | same netlist |
| One segment every two cycles | 2.000 cycles per segment | same netlist |
| 256 bits every cycle | 256.0 bits per cycle | same netlist |
| SLVT at most 28% of cells | 2.82% synthesized (1,431 of 50,780 cells) | same netlist |
| Utilization 40% at the start; 48% after the strip | 40.16% start (0.16 points over, see open items), 44.01% placed (flow) | 48.06% start, 49.89% placed (flow) |
| Static IR drop at most 3% per rail at SS | VDD 2.47% (15.5 mV), VSS 2.15% (13.6 mV), sign-off | VDD 2.45% (15.4 mV), VSS 2.05% (12.9 mV), sign-off |
| Power at SS | 78.62 mW on the workload run, sign-off | 78.53 mW on the workload run, sign-off |
| About 47,000 cells | 50,780 cells at synthesis by sign-off's count (15,514 flip-flops, `OOO_ENTRIES` = 8); 60,680 cells placed with tree and repair, not counting the 2,604 tap cells and the fillers (DEF) | 59,722 placed, not counting 2,326 tap cells and the fillers |
| 12 SRAM macros | 10: eight context, two payload (`OOO_ENTRIES` = 8) | 10 |
| Outline frozen at RTL freeze: die at most 43,500 um2 (base), 40,800 um2 (strip) | 294.84 x 147.42 um, 43,465 um2 (2.0:1) | 294.84 x 137.43 um, 40,520 um2 |
| Routing M1 to M7 | 0 router violations; sign-off routing pass (0 opens of 62,897 signal nets, 0 shorts) | 0 router violations; sign-off routing pass (0 of 61,939) |
| DRC and LVS | DRC 0 violations (deck on 90 of the die's 450 windows), LVS pass (SRAMs as black boxes), sign-off | DRC 0 violations (deck on 84 of the die's 420 windows), LVS pass (SRAMs as black boxes), sign-off |
| Clock trees (flow, own extraction, late rising arrival at SS, early at FF) | clk registers 332.6 to 364.9 ps SS, 172.9 to 196.9 ps FF, 7 to 10 buffers deep; SRAM clock pins 287.7 to 306.6 ps SS, 155.8 to 158.4 ps FF (16 to 19 ps ahead at FF); ring_clk 249.5 to 254.3 ps SS | clk registers 328.9 to 367.1 ps SS, 166.3 to 194.3 ps FF, 6 to 9 buffers deep; SRAM clock pins 272.5 to 309.5 ps SS, 149.4 to 167.0 ps FF (6 to 22 ps ahead at FF); ring_clk 261.2 to 271.5 ps SS |
| Hold delay cells (flow) | 3,815 HB cells (3,633 placed by hold repair, 180 by setup repair), 79 within four cells of an SRAM input | 2,904 (2,766 by hold repair, 136 by setup repair), 9 at SRAM inputs |
| Wire length | 796.12 mm (sign-off) | 772.89 mm (sign-off) |
| Pins: west, east, south fixed, north shifted | | pin comparison PASS (1.0 um clearance to the north edge), north edge 9.99 um lower |
| Bench, mutants, coverage, gate level (sign-off) | 16 of 16; 26 of 30 and 20 of 20 (four survivors, see open items); lines 99.82%, branches 99.41%; 24 of 24 | the same draw and verdicts |

ECO levels on release 2.0's layouts. Sign-off figures are from their
recording runs (`signoff run --record -j 7`, 2026-12-23 03:21 to 06:24,
commit 7c654be, SIGNOFF PASS, 29 checks each; excerpts
`runs/signoff/*_eco.release-2.0.txt`); stage figures from the ECO stage
(`make eco-layout`, 2026-12-22 21:36 to 21:46, commit 2e2bd1a) and the
project's checks (`make eco-checks`).

| Target (specification, and the ECO's goals) | `lapua_toe_eco` | `lapua_toe_strip_eco` |
|---|---|---|
| Core clock 1.0 GHz | sign-off: +17.4 ps SS, +143.0 ps TT, +211.3 ps FF (func); +696.6 ps SS (shift) | sign-off: +55.0 ps SS, +170.8 ps TT, +230.8 ps FF (func); +725.7 ps SS (shift) |
| Hold | sign-off: +9.7 ps FF, +14.0 ps TT, +25.5 ps SS | sign-off: +8.9 ps FF, +14.4 ps TT, +24.9 ps SS |
| Changed paths, setup at SS (flow, released level, after the patch, after repair) | +33.0, -67.2, +3.6 ps (the repair stopped short of the released level's slack) | +67.3, -31.9, +51.5 ps |
| Cells added (goal at most 571), removed and moved (goal 0) | 563 (509 patch gates, 2 scan flip-flops, 52 buffers and repair cells), 0, 0 (sign-off goals and ECO stage) | 563, 0, 0 |
| Pins, pin order, outline, placement of the released level (frozen) | 0 changes (sign-off frozen check, 5 of 5) | 0 changes (sign-off frozen check, 5 of 5) |
| Power at SS, IR drop | 78.81 mW; VDD 2.47%, VSS 2.15% (sign-off) | 78.73 mW; VDD 2.45%, VSS 2.05% (sign-off) |
| Routing, DRC, LVS | 0 opens of 63,460 signal nets; DRC 0 (90 of 450 windows); LVS 7 of 7 (sign-off) | 0 of 62,502; DRC 0 (84 of 420 windows); LVS 7 of 7 |
| Wire length | 805.93 mm (sign-off; 796.12 mm on the base) | 785.23 mm (772.89 mm on the strip) |
| Nets rerouted (ECO stage) | 540 released nets, and the 563 new ones | 527 |
| Bench, gate level, coverage, mutants (patched bench, sign-off) | 16 of 16, 24 of 24; lines 99.82%, branches 99.42%; 29 of 30 and 20 of 20 | the same |
| Equivalence with the patched RTL, scan flush, targets, connectivity | PASS (project's checks; sign-off equiv 6 of 6) | PASS (project's checks; sign-off equiv 6 of 6) |

## Build and test

| Command | What it does |
|---|---|
| `make ci` | The test command (what `.ci/run` runs): sign-off's lock, design and bench checks, mutants and coverage, the white-box reset run (`make bench-whitebox`), synthesis with its equivalence proof and early sign-off of both modes, the flow through placement with its target and connectivity checks, early sign-off of the placed design and the placed netlist's equivalence proof, the scan chain flush and the four-state reset test, and the project's own scripts against bad inputs. |
| `make signoff` | Both revisions from the RTL to GDS, the pin comparison, the layout target, connectivity, scan (both revisions) and reset checks, both ECO levels and their checks (`make eco-checks`), then the whole `signoff run` of the two released levels side by side and then of the two ECO levels. |
| `make release` | Release 2.0: the same build and scripts (`make signoff-build`), the hand-off views of all four levels, the four layouts checked byte for byte against the layouts that the recording runs signed off (`runs/release-2.0/layouts.sha256`), then the whole runs of all four levels with the release bars (`signoff run --release`), two at a time. `make release-views` is the same without the sign-off runs. |
| `make final` / `make final BLOCK=lapua_toe_strip` | The layout of one revision, stage by stage; a stage reruns only when its inputs' content changes. |
| `make final FLOW_GENERATION=1.3` (any layout target) | Flow generation 1.3, not in any release: the designed top of the `clk` tree and HB delay cells for hold repair only (back-end document, "Designed top of the clk tree"). The default, 1.1, is the released flow: on the RTL of each release it builds that release's layouts (release 1.1's and 1.2's were rebuilt byte for byte on their commits). Use a build folder of its own for each generation. |
| `make clock-picture BLOCK=...` | The top three levels of the `clk` tree over the floorplan (`scripts/clock_tree_picture.py`). |
| `make unit` | The unit benches of `tb/unit` at seeds 1 to 3, against `tests/unit/known_misses.txt` (empty); `tests/unit/README.rst`. |
| `make handoff BLOCK=lapua_toe` / `BLOCK=lapua_toe_strip` / `BLOCK=lapua_toe_eco` / `BLOCK=lapua_toe_strip_eco` | The hand-off views of one level from its final layout, each checked against the database, into `build/BLOCK/handoff/` with a manifest (`make test-handoff` shows the checks failing on bad copies); an ECO level's pins are checked against its released level's (`pins_kept`). |
| `make synth`, `make bench`, `make mutants`, `make coverage` | One step alone. |
| `make eco-source`, `make bench-eco`, `make eco-synth` | The ECO levels' copy of the RTL, bench and model with the patches in `eco/` applied, sign-off's bench check on it, and its synthesis (the ECO levels' equivalence reference). |
| `make eco-layout BLOCK=lapua_toe_eco` / `BLOCK=lapua_toe_strip_eco` | The ECO stage on a released final layout (`eco/lapua_toe_eco.tcl`), into `build/BLOCK/final/`; `eco-layout-equivalence`, `eco-layout-scan`, `eco-layout-targets` and `eco-layout-connectivity` check it. |
| `make eco-checks` | Both ECO levels and every project check on them: equivalence with the patched RTL (scan enable at 0), scan flush, layout targets, connectivity against the released netlist, pin comparisons (`eco-pin-compare`), the four-state reset test of the patched RTL (`eco-reset-x`) and the flow's measures (`eco-measure`). |
| `make eco-images` | The pictures of the ECO cells on each ECO layout in `doc/images` (`scripts/eco_picture.py`). |
| `make measure` / `make measure BLOCK=lapua_toe_strip` | Clock insertion and spread over every register and SRAM clock pin at SS and FF, the registers' spread, mean and region means (band west, band east, east block) and the tree's depth, each SRAM's clock lead over its launching registers, SRAM path slacks, HB delay cells by the repair that placed them (`hb_cells.txt` of each stage) and wire length, on the final layout (`build/BLOCK/final/measure.txt`). |
| `make model` | The Murphi models of the ring and of the update pipeline (outside CI; needs the `rumur` package). |
| `make doc-images` | The layout pictures in `doc/images`, from the routed layouts. |

`build/` holds every result and is never committed; it may be a link to a
cache folder. One `make signoff` rebuilds everything from a clean checkout,
and `make handoff` then the views; `make release` does both and runs the
release bars. CI runs its seven streams in five, sized to the cores that
`nproc` reports (`CI_CORES`; `make ci` prints the split first): the unit
benches (`make ci-unit`), the white-box reset run and the flow (synthesis
to placement with its checks) one after another in one stream of four
threads (`CI_SHORT_JOBS`), and beside it sign-off's mutants, coverage and
bench checks and the ECO level's bench (`make bench-eco`: `--only
lock,design,bench` on `signoff/lapua_toe_eco.toml`), longest first, each
taking its share of the cores still free (3, 3, 3 and 2 on 15 cores). The
flow keeps its pinned thread counts (four; eight in floorplan and
placement), since its layouts repeat exactly only at those. CI's run of commit
8d6bcc6, the first with this split, passed in 2,034 s; its run of commit
fffcae9, whose bench has release 2.0's directed cases, passed in 3,070 s,
and its run of commit 99c58bb in 2,929 s (the steps' own times of those
runs are not kept). Before it, with six
streams of four threads, CI's
run of commit 0880f85 passed in 2,060 s, and `.ci/run` on a clean clone of
commit e52ba21 with an empty HOME (2026-12-21, 00:26 to 01:00, nothing else
running) took 1,979 s: mutants 1,978 s, coverage 1,829 s, bench 1,755 s,
flow 991 s, white-box 933 s. CI needs 49 to 51 minutes, over the 20 it aims
at: each of sign-off's simulation checks compiles the bench itself.

Tools: the installed `signoff` command is the sign-off, and only its
SIGNOFF PASS counts as signed off. Synthesis, layout, simulation and
equivalence tools, their versions and which step each runs, are listed in
`tools/README.rst`. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`
and never copied into the repository.

## Documents

| Document | Contents |
|---|---|
| `doc/plan.rst` | The specification: pipeline, unit contract and each unit group. |
| `doc/interface.rst` | Ports, descriptor, tuser, punt codes, ACK word, ring frames, registers and both resets, enough to verify from. |
| `doc/integration.rst` | For the chip: pins, clocks and their insertion delays, port budgets, resets, scan, supply and IR drop, keep-outs and the hand-off views. |
| `doc/design_review.rst` | The review findings DR-1 to DR-48, their fixes and the runs that cover them. |
| `runs/2026-12-22_port_defects.rst` | Release 2.0: the four port defects, their directed cases seen failing and passing, the layouts of both revisions and the ECO levels on the mended RTL, the project's checks and the sign-off runs. |
| `runs/2026-12-21_clock_top.rst` | The designed top of the `clk` tree and HB cells for hold only (flow generation 1.3, not released): the diagnosis on release 1.1's layouts, the trials, the layouts of generation 1.3 before and after, the ECO levels on them, and their sign-off runs. |
| `runs/2026-12-21_gap_eco.rst` | The GAP ECO on both released layouts: the change's cells and where they went, nets rerouted, timing before and after, the project's checks and the sign-off runs. |
| `doc/verification.rst` | The bench, its runs and what each checks, mutants and coverage. |
| `doc/model_checking.rst` | The Murphi models and what they found. |
| `doc/floorplan.rst`, `doc/backend.rst`, `doc/dft.rst` | Floorplan derivation, the flow stage by stage with the SRAM clock schedule, scan. |
| `runs/` | The run table, a record of each run that decided something, `signoff.csv` (the sign-off record of all four levels), `signoff/` (excerpts of the whole sign-off reports), the release manifests (`release-1.0/`, `release-1.1/`, `release-1.2/`, `release-2.0/`) and release 2.0's layout list (`release-2.0/layouts.sha256`). |

## Open items

Each item below is a miss, a weakness or a check not run, with its reason.
No row of any sign-off configuration is pending: the strip's starting
utilization, pending in release 1.0 at 47.50%, is 48.06% with the strip of
37 rows.

- Release 2.0's whole runs with the release bars have ended for two of
  its four levels (run record, "Runs with the release bars"): the base
  (SIGNOFF PASS, 29 checks, 2026-12-23 11:56 to 14:55, commit 99c58bb) and
  the strip ECO (SIGNOFF PASS, 30 checks, 13:24 to 16:57, commit 724e965,
  which differs from 99c58bb in documents only). The strip's and the base
  ECO's runs were killed by the kernel's out-of-memory killer at 13:33 and
  13:35, when four runs side by side passed the machine's 47 GB (18 and 5
  checks passed, none failed); started again at 14:17, they had not ended
  when they were stopped at 17:27 (10 and 14 checks passed, none failed). Every level has its recording run
  (SIGNOFF PASS), and `make release-views` in a clean clone rebuilt the four
  layouts byte for byte (see "Release"). Run no more than two whole runs
  side by side on a machine of this size: each holds 6 to 7 GB in its own
  process, and its timing checks add about 2.5 GB for each job.
- On the base ECO the stage's repair stopped at +3.6 ps on the changed paths
  (flow), against the released level's +18.4 ps, on a path through three
  hold delay cells of the released layout that the ECO may not change;
  sign-off's slack check puts the whole level at +17.4 ps, on that path.
  Release 1.2's ECO weaknesses (wire growth, HB1 cells as buffers, slew at
  ECO cells, the DRC windows that held ECO cells) are in the run record of
  the GAP ECO and were not measured again on these layouts, except the wire
  length (sign-off: 805.93 mm against the base's 796.12 mm, 785.23 mm against
  the strip's 772.89 mm).
- DR-34: the assertion that a PARK's forwarded word equals the word read
  is in the ECO's bench patch as a white-box checker bound to `rx_pipe`
  (`tb/eco/park_forward_check.svh`), outside the sign-off bench, which may
  not reach inside the design. It passed on the patched RTL (127 forwards
  at seed 1) and failed on a copy whose PARK word is the one a delivery
  writes; it is run by hand (about 30 minutes to build), not by make or CI,
  and the late lane's PARK rule has no check (`doc/verification.rst`).
- The ECO levels' bench (patched) and the released bench differ, and the
  patched bench exists only as `eco/gap_ack.tb.patch`: a change to `tb/`
  must be carried into the patch by hand.

- Flow generation 1.3 (designed `clk` top, HB cells for hold only) is in
  no release. Its layouts, built on the RTL before release 2.0, passed their
  recording runs (2026-12-21), but the base's power at SS (78.76 mW) was
  above release 1.1's (78.14 mW) and hold at FF (+7.2 and +7.3 ps) below
  release 1.1's (+9.2 and +8.6 ps), which the change's rule does not allow
  in a release; the cause on the base is the routing stage's setup margin of
  40 ps (4,503 SLVT cells against 1,755). The ECO levels' repair on them
  ended 33.8 and 54.8 ps below their released levels' setup slack, since the
  ECO may change only its own cells. Findings of the second review still
  open: DR-41, DR-42, DR-44, DR-46 and parts of DR-40, DR-45 and DR-47
  (`doc/design_review.rst`). On the RTL of release 2.0 it was laid out once,
  without a sign-off run (2026-12-23 00:22, flow figures): setup at SS +57.2
  and +64.9 ps, hold at FF +7.7 and +6.0 ps, again below the released flow's
  +9.3 and +9.0 ps on the same RTL (`runs/2026-12-21_clock_top.rst`).
- Sign-off's mutants check on release 2.0's RTL (whole runs of base and
  strip, 2026-12-22) caught 26 of 30 mutants (bar 85%) and 20 of 20 control
  mutants. Three survivors now have directed cases that catch them, each
  seen failing on a copy with that mutation and passing on the RTL and on
  the ECO levels' patched RTL (`doc/verification.rst`): slot 7 never aging
  (`ooo_track`), a TIMER access marking entries owed (`lapua_toe`), the
  access starvation count not saturating (`rx_in`). The fourth, every job of
  the replay engine computing its done flag as a flush job does (`drain`),
  has no case: the extra `rel_done` pulse it gives can only end a release
  with nothing owed left, which the design would end one cycle later or
  after an age job, a timing the interface specification leaves open; a
  monitor on a copy found none while a release was requested. It is listed
  as a survivor, not as equivalent. The whole runs read the bench before
  these cases; sign-off's mutants check on the bench with them (`signoff
  run signoff/lapua_toe.toml --only mutants -j 6`, 2026-12-23 01:05 to
  01:54, on commit 1cee708 in a folder of its own) passed with 29 of 30
  caught, the drain survivor alone, and 20 of 20 control mutants; the ECO
  levels' recording runs (2026-12-23, patched bench with the cases) caught
  29 of 30 (the same drain survivor) and 20 of 20 too.
- Release 2.0's own open points (`runs/2026-12-22_port_defects.rst`),
  beside the release runs above: the bound of 150 x `OOO_ENTRIES` cycles
  (1,200 at 8 entries) on a FLUSH or INSTALL (interface specification,
  Register ring) is reasoned from the design, and the directed cases check
  400 cycles with short segments at 8 entries; the
  case of segments parked after an INSTALL's write finds its window by a
  sweep that depends on the ring's phase; the ACK timer case beside FLUSH
  and INSTALL draws 40 random trials (on the unmended RTL it failed at three
  seeds, with 2 failing trials at seed 3); the scanner's masking of clears
  still in its update registers may not be reached by any run; a READ_REG's
  response is not timed directly in the traffic case; the Murphi model of
  the update pipeline now encodes the owed-entry releases and the current
  age-out rule (`make model` of 2026-12-23: 3 runs with no error, 18
  broken-rule runs each ending in its own check), with the simplifications
  that `doc/model_checking.rst` lists (one command a run, no paired
  accesses, runs computed from the entries), and its counterexamples have
  not been turned into bench cases; the design plan's statement (Releases
  for flush and install) that the segment in the slot ahead of a command's
  access shows its `dec_valid` in the next cycle is in doubt: a reading of
  `rx_in`'s slot spacing puts that segment at least two stages ahead, so its
  `dec_valid` came earlier and the same-cycle marking term may never act on
  the index; this was not settled by a run; the out_path unit bench passes a
  copy of the tracker whose count of owed entries ignores entries allocated
  but not yet inserted, a state its stimulus cannot reach
  (`tests/unit/README.rst`).
- The base starts at 40.16% utilization, 0.16 points over the 40% target
  (release 2.0's layout; 40.19% in release 1.1), and the strip at 48.06%,
  0.06 points over its 48%.
  The outline was frozen at 40% with the RTL; the reset change (DR-17 to
  DR-28) then added cells, and the outline may not grow. The layout-target
  check now holds the die to the frozen figures and reports the starting
  utilization against its target.
- The design has 10 SRAM macros, not 12: trial synthesis gave 46,254 logic
  cells at `OOO_ENTRIES` = 8 and 53,126 at 12, so 8 entries (two payload
  macros) came nearest the planned 47,000 cells
  (`runs/2026-12-19_trial_synthesis.rst`).
- The fakeram macros have typical timing views only and no layout: their
  paths are estimates (10% derate), and LVS and DRC take them as black boxes
  at their LEF pins.
- Global routing ends with no gcell edge short of tracks, but 374 tracks
  (base) and 221 (strip) are over the capacity as derated by 25%, mostly on
  M7 over the top of the context macros where their pin nets come down, and
  beside the payload macros; detailed routing then has 0 violations. The
  SRAM clock schedule did not move them, and the two cures tried at global
  route (a partial placement blockage, a lower M7 derate) were not adopted
  (`runs/2026-12-20_closure_trials.rst`).
- Sign-off's DRC deck runs on a sample of the die's windows, as it is set up
  to (a fifth: 90 of 450 windows on the base, 84 of 420 on the strip). Two
  more draws, `signoff run ... --only drc --seed 2` and `--seed 3` on the
  release layouts (2026-12-20, 22:44 to 00:09), also passed on both
  revisions with 0 violations; how many windows the draws share is not
  reported, so part of the die has still not been run through the deck.
- CI takes 49 to 51 minutes (see "Build and test"), not the 20 it aims at:
  sign-off's bench, mutants and coverage checks each compile the bench.
- Bench weaknesses, listed in `doc/verification.rst` (Weaknesses): the
  DR-20 and DR-24 fixes change nothing at the ports and are seen failing
  only by the white-box reset run (`make bench-whitebox`, in CI), which
  sign-off's bench does not include and which names RTL signals; DR-24 is
  met only at the slow ring clock of `SC_SLOW_RING`; which DR-18 outcome a
  FETCH takes within five ring cycles of the reset is not checked (both are
  allowed); that a command taken before `ring_clk` stops is carried out, with
  its response waiting for the clock (interface specification, Reset), is
  not tested; the "reset in full" branch
  of a ring reset inside a stopped ring clock never ran. The reset scenarios
  added after release 1.0 (`SC_RING_STOP`, the nine `SC_FETCH_RESET` cases)
  have been through sign-off's bench, mutants and coverage checks (CI's runs
  of `--only` on commit 466b343) and its gate-level check (`--only gatesim`
  of 23:47 on the release's netlists, 24 of 24). In between, the ring-clock
  stop was changed from a force to a hold of the clock generator, as the
  force failed the reset run at gate level (`doc/verification.rst`); the
  changed bench passed CI on a clean clone of commit e52ba21 (bench 16 of
  16, mutants 30 of 30 and 20 of 20, coverage, white-box run) and then the
  strip's whole sign-off run of 2026-12-21 04:39 (bench 16 of 16, mutants,
  coverage, gate level 24 of 24). The review run's older weaknesses stand.
- The ring reset's direction of the reset handover rests on the clocks'
  ratio (`ring_clk` at most 250 MHz with `clk` at 1 GHz, interface
  specification, Reset); a faster ring clock is not supported (DR-25).
- The flush test's own failure cases take about eight minutes and run in
  `make test-scripts-slow`, not in CI. Run on the strip's final netlist
  (2026-12-20, 20:34), every case failed as expected. The broken-chain
  generator now always writes a space after the net it puts in, which an
  escaped net name needs; with that change the test passed again on the
  base's placed netlist (23:42).

## Release

Release 2.0 (the four port defects mended in the RTL, all four levels laid
out again with the released flow) is in preparation. Its layouts are those
of commit 2e2bd1a (sha256 in `runs/release-2.0/layouts.sha256`); later
commits change the bench's directed cases, the unit bench, the ECO's bench
patch, the Murphi model, the release target and documents only. Its
sign-off record is the recording runs of all four levels, SIGNOFF PASS:
base and strip from 2026-12-22 21:36 (commit 2e2bd1a), the ECO levels from
2026-12-23 03:21 (commit 7c654be) (`runs/signoff.csv`, excerpts
`runs/signoff/*.release-2.0.txt`, run record
`runs/2026-12-22_port_defects.rst`). Still to run: `make release`, which
rebuilds everything in a clean clone, checks the four layouts against that
list, writes the hand-off views and runs all four levels with the release
bars. Its first part, `make release-views`, was run in a fresh clone of
commit ab79893 with an empty build folder (2026-12-23 06:33 to 07:14,
beside two sign-off runs, at low priority): synthesis, both revisions from
the RTL, both ECO levels, every project check of `make signoff-build`
(including `make eco-checks`) and the hand-off views of the four levels
passed, and all twelve files of `runs/release-2.0/layouts.sha256` (database,
DEF and GDS of each level) were equal to those that the recording runs
signed off. The manifests are committed in `runs/release-2.0/`:

| Level | Hand-off views |
|---|---|
| `lapua_toe` | 39 files, 10 view checks PASS, `runs/release-2.0/lapua_toe.manifest.txt` |
| `lapua_toe_strip` | 40 files, 11 view checks PASS (pin comparison), `runs/release-2.0/lapua_toe_strip.manifest.txt` |
| `lapua_toe_eco` | 40 files, 11 view checks PASS (pins kept), `runs/release-2.0/lapua_toe_eco.manifest.txt` |
| `lapua_toe_strip_eco` | 41 files, 12 view checks PASS (pins kept, pin comparison), `runs/release-2.0/lapua_toe_strip_eco.manifest.txt` |

The runs with the release bars, the rest of `make release`, passed for two
levels and have not ended for the other two (see "Open items"; run record,
"Runs with the release bars"):

| Level | Run with the release bars |
|---|---|
| `lapua_toe` | SIGNOFF PASS, 29 checks, record 20 of 20, 2026-12-23 11:56 to 14:55 (commit 99c58bb); `runs/signoff/lapua_toe.release-2.0-bars.txt` |
| `lapua_toe_strip` | not ended: killed by the out-of-memory killer at 13:33 (18 checks passed, none failed); started again at 14:17 and stopped unfinished at 17:27 with 10 checks passed, none failed |
| `lapua_toe_eco` | not ended: killed by the out-of-memory killer at 13:35 (5 checks passed, none failed); started again at 14:17 and stopped unfinished at 17:27 with 14 checks passed, none failed |
| `lapua_toe_strip_eco` | SIGNOFF PASS, 30 checks, record 20 of 20, frozen 5 of 5, 2026-12-23 13:24 to 16:57 (commit 724e965); `runs/signoff/lapua_toe_strip_eco.release-2.0-bars.txt` |

Releases 1.0 to 1.2 carry the four port defects that release 2.0 mends.
Their scripts stay in the tree as they were at their commits, outside the
build and CI where the new layouts no longer use them: `make release` of
commit b269e37 rebuilds release 1.2 (its released levels checked byte for
byte against release 1.1's manifests by `scripts/layout_identity.py`, the
ECO stage on them), commit 23f93b2 release 1.1, and commit 90a3d12 release
1.0. The designed `clk` top (flow generation 1.3, `FLOW_GENERATION=1.3`) is
in no release.

Release 1.2 (the GAP ECO levels) is commit b269e37. Its figures come
from a fresh clone with an empty build folder: `make release-views` on
commit 6222270 (2026-12-21, 14:08 to 14:54: synthesis, all four layouts,
every project check including `make eco-checks`, the hand-off views of the
four levels and the released layouts' identity with release 1.1), then,
after the recording runs' rows were committed (commit b269e37, which
changes only documents and `runs/`), the release runs `make -j2
signoff-run-lapua_toe_eco signoff-run-lapua_toe_strip_eco
SIGNOFF_RUN_FLAGS=--release SIGNOFF_JOBS=7` in the same clone on commit
b269e37 from 16:43. `make release` runs the same steps in one command; it
was run here in these two parts, so that the release runs could compare
with the committed record.

| Level | Verdict | Hand-off views |
|---|---|---|
| `lapua_toe` | release 1.1: SIGNOFF PASS with the release bars (29 checks, record 20 of 20, 144 minutes, commit 23f93b2); layout identical to release 1.1's | 39 files, 10 view checks PASS; equal to release 1.1's views but for the logs' time stamps; `runs/release-1.2/lapua_toe.manifest.txt` |
| `lapua_toe_strip` | release 1.1: SIGNOFF PASS with the release bars (30 checks, record 20 of 20, 151 minutes, commit 23f93b2); layout identical to release 1.1's | 40 files, 11 view checks PASS; the same; `runs/release-1.2/lapua_toe_strip.manifest.txt` |
| `lapua_toe_eco` | SIGNOFF PASS with the release bars (30 checks passed, record 20 of 20, frozen 5 of 5, 134 minutes, 16:43 to 18:57); `runs/signoff/lapua_toe_eco.release-1.2.txt` | 40 files, 11 view checks PASS (pins kept), `runs/release-1.2/lapua_toe_eco.manifest.txt` |
| `lapua_toe_strip_eco` | SIGNOFF PASS with the release bars (30 checks passed, record 20 of 20, frozen 5 of 5, 130 minutes, 16:43 to 18:53); `runs/signoff/lapua_toe_strip_eco.release-1.2.txt` | 41 files, 12 view checks PASS (pins kept, pin comparison), `runs/release-1.2/lapua_toe_strip_eco.manifest.txt` |

The recording runs of the ECO levels (2026-12-21 14:22 on the same
layouts, SIGNOFF PASS, 140 and 135 minutes) wrote their rows of
`runs/signoff.csv`; the release runs' record check found every figure
equal. The released levels' verdicts are release 1.1's: their layouts are
rebuilt byte for byte, so release 1.2 runs no sign-off on them. The record
of the ECO, with the release runs, is `runs/2026-12-21_gap_eco.rst`.

Release 1.1 is commit 23f93b2, both revisions. Its figures come from `make
release SIGNOFF_JOBS=6` on a clean clone of that commit (2026-12-21, 06:48
to 09:41; record in `runs/2026-12-21_release_1.1.rst`):

| Revision | Verdict (`signoff run --release`, started 07:10) | Hand-off views |
|---|---|---|
| `lapua_toe` | SIGNOFF PASS, 29 checks passed, record 20 of 20 | 39 files, 10 view checks PASS, manifest `runs/release-1.1/lapua_toe.manifest.txt` |
| `lapua_toe_strip` | SIGNOFF PASS, 30 checks passed, record 20 of 20 | 40 files, 11 view checks PASS (pin comparison included), manifest `runs/release-1.1/lapua_toe_strip.manifest.txt` |

The manifests, written by `scripts/handoff_manifest.py`, give each view's
sha256 with the commit and command that made it; `make release` (or `make
signoff` and then `make handoff BLOCK=...`) builds the views into
`build/BLOCK/handoff/`. Release 1.1 changes only the strip revision (a strip
of 37 rows, 294.84 x 137.43 um); the base's views equal release 1.0's
layout. Release 1.0 (commit 90a3d12, strip of 34 rows) is recorded in
`runs/2026-12-20_release.rst` with its manifests in `runs/release-1.0/`.
Open with release 1.2: the items under "Open items".

## RTL freeze

The RTL was frozen at commit 2491e1b and reopened twice: for one reset per
clock domain (DR-17) and the cases that its review found (DR-18 to DR-28),
at commit fd09449; and for four defects seen at the ports (the ACK timer
after a write of zero to `ACK_TICK`, the timer beside a FLUSH or INSTALL,
releases of entries parked after a command's write, and releases and
age-outs held up by traffic), at commits 95dc4d4 and 2b6a418 (release 2.0,
`runs/2026-12-22_port_defects.rst`). Later RTL changes need a reason from a
report, a review or a failing test. The outline stays frozen: base 294.84 x 147.42 um (43,465
um2). The strip revision's outline was changed once after release 1.0, to a
strip of 37 rows: 294.84 x 137.43 um (40,520 um2). The GAP change of the
ECO levels is the RTL and bench patches in `eco/`, which make applies to a
copy, and the ECO stage on the released final databases.
