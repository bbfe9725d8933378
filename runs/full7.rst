=====================================================
Runs 34 and 35: the Coring ECO Within Its Cell Budget
=====================================================

Release 1.0 (run 32) left one item of the ECO open: the goal cells_added,
2,519 cells against 1,000. Runs 34 and 35 took out two causes of that
count, one in the RTL patch and one in the edit script, and run 35 routed
the result and signed it off. Both ran in a checkout of 973a0d4 (build
folder /var/cache/tnr/rel9-build, run 27's frozen database) carrying the
files that f3939ac changed: eco/coring_rtl.patch for both runs, and
flow/lib/coring_eco.tcl for run 35. Every other flow input equals
f3939ac's.

1 What the count was made of
============================

Run 33's edit session (973a0d4, 20% slew margin) added 1,965 cells. A
script over its database (not committed) traced each repair buffer back
to the frozen or new cell that drives its tree:

* The edit list held 844 cells. cone_patch.py had found 346 changed
  endpoints, 193 of them D pins of frozen registers after the coring
  stage (write_data 64, collect 36, running_max 32, the quantizer's
  reciprocal 17 and magnitude 12, out_sample 10, weight_1 9, write_addr
  8 and four more). Their logic had not changed: the patch renumbered
  stage_valid and stage_slot (DEPTH 10 to 11), so out_valid became
  stage_valid[11] and the mix and quantizer took stage_slot[2] and [6].
  The cones differ by a register's name, and the edit list rebuilds a
  changed cone from its leaves in the reserved area.
* The roots with the most repair buffers were frozen: the slot weights
  and use_ref flags (6 to 8 buffers each, into the rebuilt weight
  multiplexers), write_data, the APB unit's SPARE flops and the detail
  register.

2 Run 34: the lead stage (edit session only)
============================================

The RTL patch now puts a lead stage (lead_valid, lead_slot) ahead of
stage_valid and stage_slot and keeps DEPTH at 10, so stage k keeps its
frozen index: stage 0 holds the detail sample, stage 1 the cored one, and
the mix, the quantizer and out_valid read the same bits as in the frozen
design. The lane is cycle for cycle the same as with the first form:
``make eco-function`` (signoff --only lock, design, bench, coverage,
mutants on the patched copy) passed, with tile period 1,028 and latency
1,193 cycles as before.

``make -o close eco-grt``: cone_patch found 167 changed endpoints (70
registers new) and an edit list of 363 cells (70 flops), 35 frozen gates
left without loads. The edit session added 1,055 cells: 363 of the edit
list, 583 of repair_design (577 buffers in 137 nets), 3 of setup repair and
106 hold buffers; new paths +65.4 ps setup and +15.6 ps hold on placement
estimates; cone check PASS. Not routed.

The repair buffers of run 34 came from where the new cells started, on a
grid in the middle of the reserved area (y = 84 to 89 um):

* the capture multiplexers of hold_spare and cfg_spare sat in the area,
  130 um from their flops, which the script had put beside their units:
  5 to 7 buffers on each leg, for 22 flops;
* the detail registers (y = 25 to 36 um) fed coring gates 110 um away,
  and reference_2 fed reference_3 in the area, which fed the frozen
  u_mix.reference_1 back beside reference_2: 4 to 6 buffers a bit.

3 Run 35: new cells start beside what they connect
==================================================

coring_eco.tcl now starts each new cell at the centre of the cells that it
connects to (40 passes, frozen cells fixed; clock, scan and scan-enable
pins and nets over 16 pins left out). The coring logic is held inside the
reserved area; the register-file flops start beside their unit as before,
and the gates whose new loads are only those flops, and new flops that
connect only to frozen cells, are not held. A hold mend follows the hold
repair (specification, section 9.2).

Edit session (log excerpt)::

    coring eco: 363 cells created (70 scan flops), 363 nets created
    coring eco: 35 frozen cells removed (coring_removed.txt)
    coring eco: 22 new flops start beside their unit, 70 cells outside the area beside the cells that they connect, 271 held in the area
    coring eco: 230 of 363 new cells inside the reserved area
    [INFO RSZ-0038] Inserted 137 buffers in 54 nets.
    coring eco: repair_design added 140 cells
    coring eco: setup repair added 0 cells
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    coring eco: hold repair added 105 cells
    coring eco: hold mend added 27 cells
    coring eco routed: new paths setup 67.9 ps, hold 30.1 ps; block setup 38.5 ps, hold 10.1 ps
    coring eco: 635 cells added, 35 frozen cells removed, 0 frozen cells moved, 0 resized
    cone_check: PASS

230 of the 363 new cells lie inside the area; so the legalizer put at
least 41 of the 271 held cells outside it. The first edit session of run 35, without
the hold mend, ended at +5.8 ps of hold on one new scan link (lead_slot to
slot_threshold[1][3], 82 um, capture clock 40 ps late), where
repair_timing -hold added no buffer in 250 iterations; the mend put 27
BUFx2 in front of the scan inputs of 23 registers, and the session was
run again with it.

Then ``make -o close -o eco-grt eco-layout`` (detailed route from the
incremental guides: 0 violations; eco-final) and ``make -o close -o
eco-grt -o eco-layout signoff-eco SIGNOFF_ARGS=--record``. The ECO's
pending row for the goals was taken out of signoff/pending first. The
slew stage::

    coring slew before: 0 pins over 200 ps, worst none; setup 34.1 ps, hold 5.4 ps
    coring slew: _088936_ AOI21x1_ASAP7_75t_R to SLVT, hold 11.1 ps, setup 404.5 ps
    coring slew: 1 drivers to SLVT, 0 undone

Sign-off of signoff/tnr_eco.toml (build/signoff/tnr_eco/report.json)::

    PASS  frozen       4 of 4 items passed
    PASS  slack        36 of 36 items passed
    PASS  electrical   13 of 13 items passed
    PASS  clocks       16 of 16 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        6 of 6 items passed
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tnr_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    scan shift PASS: 32 of 32 chains shift, 249 s

check-final-eco passed. Figures:

=============================== =================================================
Figure                          Run 35 (ECO on run 27's database)
=============================== =================================================
cells added, removed, moved     635, 35, 0 (one frozen AOI21 resized to SLVT)
setup at SS, TT, FF             +34.1, +129.7, +169.7 ps
hold at SS, TT, FF              +10.4, +8.8, +4.2 ps
worst slew, SS                  183.2 ps (_088952_/B), 0 pins over 200 ps
port-register skew, SS          31.5 ps
clock-pin slew, TT              35.9 ps
IR drop                         2.52% (VDD) at 129.9 mW
wire length                     510,820 um (run 31: 544,593)
placed cells                    89,688
synthesized cells               83,641 (sign-off's count)
=============================== =================================================

The worst setup path at SS (u_blend.u_collapse_coarse.return_lane to the
window's even_sum) and the worst hold at every corner (scan_in[11] and
scan_in[13] to the first flop of their chains) are frozen paths. The layout picture is
full7_run35_eco.png (make eco-final's picture of the ECO database).

The record figures of the ECO moved beyond 2% against run 31 (wire length
-6.2%, since run 31's new cells and buffers were 2,519), so runs/signoff.csv
holds run 35's figures.

4 Hand-off views of run 35's ECO
================================

``make handoff-eco`` on run 35's ECO database (the same checkout) built
GDS, abstract LEF, the two netlists, Liberty and SPEF at SS, TT and FF
(each corner in a session of its own) and the func and shift SDC, and its
check passed for func at SS and TT and shift at FF::

    func-slow: pix_out_data[0] rise from clk at the first load: slow 520.0 ps, typical 383.2 ps, fast 304.8 ps
    func-slow: hand-off check func/slow PASS
    func-typical: hand-off check func/typical PASS
    shift-fast: hand-off check shift/fast PASS
