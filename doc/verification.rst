Lapua-TOE verification
======================

The top-level testbench drives ``lapua_toe`` at its ports and checks every
output against a reference model written from the interface specification.
Nothing in the bench looks inside the design, so the same bench runs on the
RTL and on netlists.

Structure
---------

=========================  ===================================================
File                       Contents
=========================  ===================================================
``model/lapua_model_pkg``  reference model: hash, header prediction, context
                           update, tracker with run ends, checksum and length
                           verdict, replay format, ring commands and their
                           responses, ACK requests
``tb/lapua_tb_pkg``        stimulus builders: tuples steered to an index,
                           segments with a solved header sum, context words
``tb/lapua_toe_tb``        clocks, west driver, east monitors and scoreboard,
                           ring driver and monitor, reset, watchdog
``tb/lapua_toe_tests``     the runs, included into the bench
=========================  ===================================================

The model works at transaction level. It takes segments in the order the west
port accepts them and ring commands in the order the node takes them (the
bench applies a command to the model when its frame comes back TAKEN). For
each segment it records the beats expected on ``m_dlv`` or ``m_punt``. For a
segment that fills a gap, the drained run follows it in the expected
delivered stream, each entry as its original descriptor and payload with
``tkeep`` rebuilt and ``replay`` set.

Clocks. ``clk`` takes its period from ``+period_ns``; ``ring_clk`` runs at
4 ns with its edges 0.37 ns off the ``clk`` grid, so the two domains are
asynchronous. ``scan_en`` and ``scan_in`` are held at zero.

West driver. Segments are queued with an optional gap. ``s_axis_tvalid``
never falls while a beat is on offer. Null bytes (``tkeep`` low) carry random
data. A good segment gets the header sum that brings its total to 16'hFFFF; a
bad one gets any other sum that fails the check.

East scoreboard. Every beat on ``m_dlv`` and ``m_punt`` is compared with the
model in ``tdata`` (bytes with ``tkeep`` high), ``tkeep``, ``tlast`` and
``tuser``. The delivered stream and the live punts are compared in exact order.
Released segments (AGED and FLUSHED, ``replay`` set on a punt) may come in any
order relative to live punts, so they are matched as a set, and each must
arrive with its beats together. The AXI4-Stream master rules are checked on
all three streams: ``tvalid`` is never withdrawn and a beat on offer never
changes.

ACK requests. COUNT requests are exact. A TIMER request may fall between any
two commits of its connection, so the bench finds its point from its
acknowledgment number, which grows with every data commit, and checks that
the connection had an ACK pending there and that no COUNT request was due
first. A request for an index that was never installed fails the run
(DR-7). When the timer is on at the end of a run, no connection may still
have an ACK pending.

Ring. Each frame is sent, and the bench checks that every word comes back on
``ring_o`` exactly one ``ring_clk`` cycle after it went in, and checks the
returned frame: status, the hop count for frames for other nodes, unchanged
data, and for a taken FETCH the response (index, tag and eight words) against
the model's response queue. BUSY frames are resent. Outside the runs that
provoke BUSY, a BUSY on anything but FETCH fails the run.

Races. Where the specification fixes only the set of legal outcomes, the bench
checks a property or settles the order from what it sees:

- A flush or install landing during long segments of its own index (DR-5):
  outputs are held, the number of segments delivered before the command is
  read from them, the model then replays that order, and all held outputs and
  the readback are compared exactly. A further segment then shows that no late
  commit undid the command.
- Age-out: an AGED release is matched to its parked entry and must come
  between ``(AGE_LIMIT - 1)`` and ``AGE_LIMIT`` age steps (plus the punt
  stream's wait) after the segment was parked.

Besides the exact comparisons, these property checks run wherever they
apply: no two descriptors are accepted in consecutive cycles; every in-order
beat of the workload leaves exactly 11 cycles after acceptance; every ring word
returns one ring cycle after it went in; ``s_axis_tready`` stays low for at
least 256 cycles after reset and the east ``tvalid`` outputs stay low during
it; frames for this node during the init sweep come back BUSY; in bankrun the
slot loss stays within one descriptor slot per access and every flush response
is ready within four FETCH frames; in the ring run the DR-5 commands must land
inside the long segments and the DR-6 flush must be taken while its drain is
still to come, so that the races are exercised at all.

Every run has a watchdog, prints a summary, and ends with BENCH PASS only
when no check failed and every expected beat, release, ACK request and
response was seen.

Runs
----

==============  ===============================================================
Run             What it checks
==============  ===============================================================
workload        32 connections over four banks, in-order traffic with ring
                traffic (register reads and writes, installs and flushes of
                other indices) and the ACK timer on. Exact scoreboard. Prints
                the figures below and checks every in-order beat's latency.
ooo             Parking, gap fill and drain: a run of three (DR-1, with a
                retransmit of drained bytes punted WINDOW and COUNT ACKs that
                cover drained bytes), full-size segments back to back behind a
                gap filler (DR-2), a bad gap filler then its good retransmit
                (DR-3), two runs of one connection, shuffled traffic with
                repeats on four connections. Exact.
punts           Every punt code, each flag alone, options, both window edges,
                overlap on both sides, UNPARKABLE (zero length, over 2,048
                bytes), hash collision, sequence wrap (delivery, parking and
                drain across 2^32, window edge across it), segments up to
                5,000 bytes in order, tracker full (FULL, STATUS reads 16).
                Exact.
csum            Bad checksum on delivered, parked (dropped, PARK_DROPS),
                gap-filling and punted segments; length mismatch (short, long,
                wrong last ``tkeep``, payload on a zero-length descriptor).
                Exact.
backpressure    Random ready on all three east streams, and ready held low
                mid-segment, mid-drain, during a release burst and on the ACK
                stream until the ACK queue stops the pipeline. Exact.
ring            Register reset values, read-only and unlisted addresses,
                REJECTED ops, frames for other nodes and non-NEW frames, FETCH
                with nothing waiting, install and flush readback, full command
                queue behind a held flush (BUSY, then resent, DR-8), flush and
                install landing during long segments (DR-5, settled order,
                then exact), timer scans during long segments (DR-5 for the
                ACK count), flush during a pending drain (DR-6).
ack             COUNT at thresholds 1, 3 and 6 with drains and a preloaded
                count, TIMER alone, both together on twelve connections, with
                traffic for never-installed tuples (DR-7).
bankrun         Four connections rotating in one bank at one minimum-size
                segment every two cycles, with installs, flushes and register
                reads in that bank and the timer on (DR-4): the burst may lose
                at most one descriptor slot per context access, each flush
                response must be fetched within four FETCH frames, and the
                scoreboard stays exact, so no posted write was lost.
reset           Both domains reset mid-traffic, then a segment offered from
                the first cycle after reset (accepted only after the 256-cycle
                init sweep) and a frame in the first ring cycle after the ring
                side's reset (BUSY during the sweep, DR-8); the ``clk`` side
                alone (a pulse between ring edges) and the ring side alone (a
                pulse around one ring edge), each mid-traffic, with a response
                lost to the reset.
age             Age-out with AGE_SHIFT 4 and AGE_LIMIT 5, age-out behind a
                punt stream kept busy by live punts (DR-6), a long age step
                with the entries drained instead, and age-out off.
==============  ===============================================================

Figures
-------

The workload run prints the figures that the goals of the specification's
limits read:

- ``cycles_per_segment``: segments with one payload beat, back to back, over
  800 segments: cycles between the first and last descriptor acceptance over
  the number of segments less one.
- ``bits_per_cycle``: 40 segments of 2,048 bytes back to back: 256 times the
  beats accepted over the cycles from the first to the last acceptance.
- ``latency_max`` and ``latency_min``: for every in-order beat of the run
  (no drain, release or backpressure there), the cycles from the clock edge
  at which the west port accepts the beat to the edge at which it is launched
  on the east port, so the count runs from the west input register to the
  east output register.

Design-review findings
----------------------

=======  ==================================================================
Finding  Shown by
=======  ==================================================================
DR-1     bench run ooo (drain of a run of three, retransmit of drained
         bytes, COUNT ACK at the run end)
DR-2     bench run ooo (full-size segments behind a gap filler)
DR-3     bench runs ooo and csum (bad gap filler, then good retransmit)
DR-4     bench runs bankrun (bound and exact scoreboard) and workload
         (throughput figures with ring and timer traffic on)
DR-5     bench run ring (flush, install and timer scans during long
         segments of the same index)
DR-6     bench runs ring (flush during a pending drain) and age (age-out
         while every segment is punted)
DR-7     bench runs ack and workload (no ACK request for an index never
         installed); sign-off gate-level simulation from random starts
DR-8     bench runs ring (full command queue) and reset (frames during
         reset and during the init sweep)
DR-9     sign-off flow run: ``signoff run --early`` on both revisions
         (constraints in both modes)
DR-10    sign-off flow run: IR drop at SS on both revisions
DR-11    flow runs: the utilization script on both floorplans and the
         strip revision routed without overflow
=======  ==================================================================

Results
-------

The runs below were made by ``signoff run --only design,bench`` on the RTL
as listed in ``design.json``, with the seed and ``+period_ns=1`` that it
adds. The design check
passed; the bench check failed on two runs. All ten runs together take
about 1.7 seconds.

==============  ======  ======================================================
Run             Result  Notes
==============  ======  ======================================================
workload        pass    1,040 segments, 10,268 in-order beats timed, 383 ACK
                        requests (163 COUNT, 220 TIMER)
ooo             pass    207 segments, 81 parked, runs of up to 3 drained.
                        An earlier build of the bench failed this run once:
                        a delivered segment of index 325 ending where a parked
                        entry of its connection started was not followed by
                        that entry. It did not recur with the current bench
                        over seeds 1 to 40 and is still open.
punts           fail    FULL is returned with 8 of 16 entries in use (STATUS
                        reads 8); the later parts of the run are not reached
csum            pass    22 segments
backpressure    pass    234 segments, 33 replays under random ready
ring            pass    DR-5 flush and install each landed after 3 of 8 long
                        segments; DR-6 flush taken with 3 drained segments
                        still to come
ack             pass    118 ACK requests (27 COUNT, 91 TIMER)
bankrun         pass    900 segments in 1,842 cycles with 21 context accesses
reset           fail    a frame taken right after a reset of the ``clk`` side
                        alone is never carried out; a frame in the first ring
                        cycle after a reset of the ring side alone comes back
                        BUSY
age             pass    8 entries aged out, 150 live punts beside them
==============  ======  ======================================================

Figures from the workload run:

====================  ========  ====================
Figure                Value     Goal
====================  ========  ====================
cycles_per_segment    2.148     at most 2.0 (missed)
bits_per_cycle        255.8     at least 256 (missed)
latency_max           11        at most 11
latency_min           11        spread 0
====================  ========  ====================

The throughput misses come from context accesses taking descriptor slots. In
the minimum-size burst a descriptor slot is lost every 26 cycles while an ACK
timer scan runs (an access waits 16 cycles and then takes a slot), although the
connections are spread over all four banks. In the full-size burst two
descriptors were each held back one cycle.

Open points
-----------

- The missed drain seen once in the ooo run (above) is not explained.
- The punts run stops at the tracker-full section, so the FULL code at 16
  entries and the flushes that follow are not yet checked against the RTL.
- The bench compiles slowly (about four minutes of C++ compilation on a loaded
  machine), because the simulator inlines the module's tasks into the main
  process.
- Choices made where the specification leaves room: the latency count runs
  from the accepting edge to the launching edge (register to register); a
  register read returns zero outside its field; entries drained behind a gap
  filler are counted free from the gap filler's commit (no run depends on the
  difference); a READ_REG may come back BUSY while the response queue is full,
  so the bench keeps at most three responses waiting.
