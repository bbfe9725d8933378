=======================================
Release 1.1: make signoff at c9a53c9
=======================================

Release 1.1 is run 36: ``make signoff`` at c9a53c9, with no SIGNOFF_ARGS,
so that the record check compared every figure of both levels with
runs/signoff.csv as committed. make's exit status was 0; make signoff took
6,911 s (03:41 to 05:37 UTC).

How the run was built, in full: the checkout is a clean clone of the
repository at f3939ac with an empty build folder, in which ``make grt``
(from 01:22 UTC) and then ``make final`` (from 02:50, after run 35's
sign-off had ended, to 03:36) built the frozen design from RTL to its
closed final database. The checkout was then moved to c9a53c9 with ``git
pull --ff-only`` and ``make signoff`` was started. f3939ac and c9a53c9 have
the same frozen flow inputs (c9a53c9 changes documents, records,
runs/signoff.csv, signoff/pending and comments of signoff/tnr_eco.toml),
so no frozen stage was rerun: their input hashes were unchanged, and make
signoff went straight to the frozen design's checks and sign-off, then
built the whole ECO. This is not one make signoff from an empty build
folder, as release 1.0 was; it was split so that the frozen build could
run while run 35 was routed and signed off.

Frozen stage times (seconds): synth 209, floorplan 85, gplace 607, place
189, cts 359, grt 787, route 2,146 (14 threads; the rest on 8), close 219
(swap extraction 45, swaps 174), final 400.

1 Frozen design
===============

The project's own checks, as printed::

  check_floorplan: clean
  scan shift PASS: 32 of 32 chains shift, 199 s
  PASS tnr four-state: 4803 clk and 477 pclk cycles checked, 7 APB accesses,
    1024 samples in, 1024 out, 8 AXI write and 8 read bursts in 4 s

The sign-off run ended, as printed::

  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS tnr: 29 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults

Every figure equals runs 27's and 32's: setup +37.2 / +127.0 / +168.7 ps
and hold +9.6 / +6.8 / +3.7 ps at SS / TT / FF, worst slew 192.2 ps at SS,
port skew 29.1 ps at SS, clock-pin slew 35.1 ps at TT, IR drop 2.52% at
129.7 mW, 89,088 cells placed, 82,990 synthesized, wire length 502,280 um.

2 Soft-coring ECO
=================

``make signoff-eco`` patched a copy of the RTL, model and bench with the
lead-stage patch, synthesized it, made the edit session on the closed
frozen database, proved every register cone, routed the whole block again
on the ECO's guides and ran make eco-final. As printed::

  cone_patch: 363 cells added (70 flops), 78 existing signals reused, 35 frozen cells left without loads
  coring eco: 635 cells added, 35 frozen cells removed, 0 frozen cells moved, 0 resized
  eco route: 0 markers, 0 nets without wires
  coring slew before: 0 pins over 200 ps, worst none; setup 34.1 ps, hold 5.4 ps
  coring slew: 1 drivers to SLVT, 0 undone

The project's own checks (check-final-eco: ``check_floorplan: clean``; scan
shift: ``scan shift PASS: 32 of 32 chains shift, 205 s``) passed. The
sign-off run ended, as printed::

  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS tnr_eco: 30 passed; not applicable: antenna, rebuilt,
    levels, faults

Every figure equals run 35's (full7.rst): cells added 635, removed 35,
moved 0, one frozen AOI21 resized to SLVT; setup +34.1 / +129.7 / +169.7
ps and hold +10.4 / +8.8 / +4.2 ps at SS / TT / FF, worst slew 183.2 ps at
SS, port skew 31.5 ps at SS, clock-pin slew 35.9 ps at TT, IR drop 2.52% at
129.9 mW, 89,688 cells placed, 83,641 synthesized, wire length 510,820 um;
frozen (ports, pins, pin order, outline) passed.

3 Release bars
==============

``signoff run --release`` was started on the frozen configuration at 05:00
UTC, beside the ECO sign-off of make signoff. Its routing check ended in
ERROR (``rules: openroad exited with -9``): the kernel's OOM killer ended
one of its router processes (10.6 GB) while both sign-off runs held memory
on the 47 GB machine. Every other check of that run passed, record 17 of
17. The run's verdict, SIGNOFF FAIL on that item, stands as a miss of this
project's own scheduling, not of the design. Both release runs were then
started again one after the other, alone on the machine; their results
follow in section 4.

4 Results of the release runs
=============================

Each run had its own --out folder and ran alone on the machine, the ECO
from 05:38 and the frozen design from about 06:05 UTC, on the databases of
run 36. As printed::

  signoff run signoff/tnr_eco.toml --release --out build/signoff/tnr_eco_release
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS tnr_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

  signoff run signoff/tnr.toml --release --out build/signoff/tnr_release2
  SIGNOFF PASS tnr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Both designs pass the release bars.

5 What stays open
=================

- The hand-off views were not built from this run's databases; those of
  runs 27 (frozen) and 35 (ECO), whose sign-off figures these equal, were
  built and passed their check.
