.. ----------------------------------------------------------------------------
.. README.rst    Hanksite-TNR flow runs and their records
.. ----------------------------------------------------------------------------

=================
Hanksite-TNR Runs
=================

Every flow run that decided something is listed in the following table,
failed ones too. Timing is at the SS corner (0.63 V, 100 C) with 5% OCV, 10%
on the SRAMs and the specification's uncertainty, in the func mode. WNS and
TNS are setup figures. Before the clock tree the clocks are ideal, so hold
figures there mean little. Area is the synthesized standard-cell area
without macros; for run 1 it is the figure of flow/lib/size.tcl, which counts
every flop at the size of its scan flop. Run 1
was made on the working tree before commit 1a529e0, which holds its fix
(commit column "pre"). Run 34 ran with the RTL patch of f3939ac before
it was committed, on 973a0d4's edit script ("pre f3939ac"). From run 12 on, the timing figures are the sign-off
run's, extracted, with hold the worst of SS, TT and FF, and DRC counts the
router's markers (the kit's deck found none).

.. table:: Runs

   ===== ========= ============== ========== ========== ========= ======== ===== ========== ====================================
   Run   Commit    Stage reached  WNS (ps)   TNS (ps)   Hold (ps) Overflow DRC   Area (um2) Record
   ===== ========= ============== ========== ========== ========= ======== ===== ========== ====================================
   1     pre       placement      -24.0      -1,637     -3.5      n/a      n/a   13,073     trial1.rst
   2     1a529e0   placement,     -5.6       -8.8       -7.7      n/a      n/a   11,485     trial2.rst
                   CTS failed
   3     01040ec   CTS on run 2   -24.9      -1,728     +12.2     n/a      n/a   11,485     trial3.rst
   4     3a2ac03   placement      -141.5     -4,764     -2.4      n/a      n/a   10,042     ci1.rst
   5     01040ec   placement      -35.5      -99.3      n/a       n/a      n/a   10,090     ci2.rst
   6     01040ec   CTS on run 5   -24.6      -35.5      +9.5      n/a      n/a   10,090     ci2_cts.rst
   7     6673218   placement      -115.1     -14,245    n/a       n/a      n/a   10,159     ci3.rst
   8     01040ec   GRT on run 6,  n/a        n/a        n/a       0        n/a   10,090     ci2_route.rst
                   repair failed
   9     2cce2cd   placement      -60.4      -60.4      n/a       n/a      n/a   10,175     ci4.rst
   10    84237f4   placement      +13.2      0.0        -2.8      n/a      n/a   10,164     ci5.rst
   11    01040ec   GRT on run 6   -20.8      -37.6      +5.0      0        n/a   10,090     ci2_route2.rst
   12    7d2dcbb   GDS, whole     +1.7       0.0        -13.4     0        2     10,177     full1.rst
                   sign-off
   13    c1cf6be   GDS, whole     -17.3      -159.2     -4.6      0        0     10,177     full2.rst
                   sign-off
   14    d1eb469   ECO on run 13, n/a        n/a        n/a       n/a      1.4 M  10,177     full2.rst
                   route stopped
   15    2a558ee   GDS, timing    -17.3      -159.2     -4.6      0        0     10,177     full3.rst
                   checks
   16    c55883c   route, timing  +41.0      0.0        -0.9      0        0     10,301     full3.rst
                   checks
   17    2a558ee   ECO route on   n/a        n/a        n/a       n/a      163   10,177     full3.rst
                   run 15, killed
   18    fd862b3   closing ECO on n/a        n/a        -0.9      n/a      424   10,301     full4.rst
                   run 16, round
                   clock, stopped
   19    fd862b3   release: close n/a        n/a        n/a       n/a      251   10,301     full4.rst
                   stopped on
                   DRT-1231
   20    9906f38   release: swap  met        0.0        met       n/a      n/a   10,301     full4.rst
                   ECO, GDS;
                   sign-off
                   stopped
   21    9906f38   coring ECO on  n/a        n/a        n/a       0        n/a   10,301     full4.rst
                   run 20, global
                   route
   22    38374e6   release: whole +39.2      0.0        +2.4      0        0     10,301     full4.rst
                   sign-off on
                   run 20
   23    649499a   release from   +45.2      0.0        +3.4      0        0     10,301     full5.rst
                   empty: whole
                   sign-off,
                   rtl open
   24    a8e8405   coring ECO on  -16.3      -23.7      -5.2      0        0     n/a        full5.rst
                   run 23: whole
                   sign-off,
                   misses listed
   25    a8e8405   ECO edit       n/a        n/a        -15.6     n/a      n/a   n/a        full5.rst
                   session with
                   a changed
                   script, not
                   adopted
   26    a8e8405   ECO edit       n/a        n/a        -37.2     n/a      n/a   n/a        full5.rst
                   session, leaf-
                   fed buffers,
                   stopped
   27    fba0d35   release from   +37.2      0.0        +3.7      0        0     10,347     full6.rst
                   empty, new
                   names in
                   synthesis:
                   SIGNOFF PASS
   28    a00a79c   ECO edit       n/a        n/a        +12.2     n/a      n/a   n/a        full6.rst
                   session on
                   run 23, far
                   flops beside
                   their unit
   29    a00a79c   ECO edit       n/a        n/a        +11.4     n/a      n/a   n/a        full6.rst
                   session on
                   run 23, with
                   margins;
                   adopted
   30    a00a79c   coring ECO on  +18.3      0.0        +4.3      0        0     n/a        full6.rst
                   run 27: slack,
                   clocks, rtl
                   pass; slew,
                   cells open
   31    973a0d4   run 30 with    +18.3      0.0        +4.3      0        0     n/a        full6.rst
                   slew swaps:
                   SIGNOFF OPEN,
                   28 passed,
                   goals open
   32    9adbe47   release 1.0:   +37.2      0.0        +3.7      0        0     10,347     release1.rst
                   make signoff,
                   clean clone;
                   frozen PASS,
                   ECO OPEN
   33    973a0d4   ECO edit       n/a        n/a        +10.1     n/a      n/a   n/a        full6.rst
                   session at a
                   20% slew
                   margin: 1,965
                   cells; trial
   34    pre       ECO edit       n/a        n/a        +9.4      n/a      n/a   n/a        full7.rst
         f3939ac   session, lead
                   stage: 1,055
                   cells; trial
   35    f3939ac   coring ECO on  +34.1      0.0        +4.2      0        0     n/a        full7.rst
                   run 27, cells
                   by connection:
                   SIGNOFF PASS,
                   635 cells
   36    c9a53c9   release 1.1:   +37.2      0.0        +3.7      0        0     10,347     release2.rst
                   make signoff;
                   frozen PASS,
                   ECO PASS (ECO
                   +34.1, +4.2)
   37    e2ea4a2   make signoff,  +23.8      0.0        +2.3      0        0     10,423     full8.rst
                   clean clone:
                   frozen PASS;
                   ECO edit
                   1,140 cells,
                   stopped
   38    03384e8   ECO edit       n/a        n/a        +9.4      n/a      n/a   n/a        full8.rst
                   session, flops
                   by namesakes:
                   1,005 cells;
                   trial
   39    afb81d2   ECO edit       n/a        n/a        +9.4      n/a      n/a   n/a        full8.rst
                   session, flops
                   by connection:
                   959 cells;
                   trial
   40    afb81d2   coring ECO on  +27.6      0.0        +2.3      0        0     n/a        full8.rst
                   run 37:
                   SIGNOFF PASS,
                   959 cells
   41    72b4cf6   make signoff,  +41.4      0.0        +3.2      0        0     10,409     full9.rst
                   clean clone:
                   frozen PASS;
                   ECO edit
                   1,025 cells,
                   stopped
   42    163f0df   ECO edit       n/a        n/a        +10.3     n/a      n/a   n/a        full9.rst
                   session, hold
                   margin 11 ps:
                   946 cells;
                   trial
   43    163f0df   make signoff,  +41.4      0.0        +3.2      0        0     10,409     full9.rst
                   clean clone:
                   frozen PASS,
                   ECO PASS (ECO
                   +42.8, +3.2)
   ===== ========= ============== ========== ========== ========= ======== ===== ========== ====================================
