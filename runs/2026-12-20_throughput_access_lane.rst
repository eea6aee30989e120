Throughput with ring and timer traffic
======================================

Run: the top-level bench, run ``workload`` (``signoff run ... --only
design,bench``), 2026-12-20 00:10 on the RTL of commit ea9fb3a.

What failed
-----------

=====================  ========  ======
FIGURE                 Measured  Goal
=====================  ========  ======
cycles_per_segment     2.148     <= 2.0
bits_per_cycle         255.8     >= 256
=====================  ========  ======

Diagnosis
---------

Every context access (ring install or flush, ACK timer) took a slot of its
own in the context path, and slots must be two advancing edges apart. In a
stream of minimum-size segments a descriptor takes every second edge, so an
access could only get in by taking a descriptor's place after 16 cycles of
waiting: one lost slot every 26 cycles while a timer scan ran. In the
full-size stream, an access on the streaming segment's own index counted its
wait for that segment as starvation and took a descriptor's place although a
free slot came at the segment's end.

Fix
---

An access now rides in a second lane of the descriptor's slot when their
banks differ, with its own read, compare sources and R6 word (commit
9d76ccb), and the 16-cycle count leaves out cycles held by the same-index
rule until a descriptor has passed the access over.

========================  ======  =====
FIGURE                    Before  After
========================  ======  =====
cycles_per_segment        2.148   2.000
bits_per_cycle            255.8   256.0
latency_max, latency_min  11, 11  11, 11
========================  ======  =====

The one-bank worst case (four connections rotating in one bank) still loses
one descriptor slot per access, which the bankrun run bounds.
