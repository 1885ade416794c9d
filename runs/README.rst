====
Runs
====

Each row is one run of the flow that decided something. Slacks are at SS
0.63 V 100 C with 5% OCV, 10% on the SRAM and 30 ps setup uncertainty, at the
implementation period of 941 ps unless the row says otherwise. From run r14
on, the SRAM takes the SRAM corner model of the specification in place of
the 10%: rows marked (M) are sign-off's timing (``--only slack,electrical``)
of a database of release 1.2 under it, and every later row times under it. Placement rows
use ideal clocks and placement parasitics. A record of each run is in the file
named in the first column.

.. table:: Runs

   ====================== ======= ============ ====== ====== ======= ========= === ====== =============
   run                    commit  stage        WNS ps TNS ps hold ps overflow  DRC cells  cell area um2
   ====================== ======= ============ ====== ====== ======= ========= === ====== =============
   r01_first_synthesis    85b7eb4 synthesis    +0.8   0      n/a     n/a       n/a 54,114 7,997
   r02_first_placement    1c70647 placement    +28.8  0      -39     0 (trial) n/a 58,808 9,101
   r03_first_full_pass    ae96c61 GDS          +30.6  0      +4.4    4         0   65,347 9,741
   r04_first_signoff      ae96c61 sign-off     +82.5  0      +5.6    n/a       271 65,347 9,741
   r05_base_signoff       871d87d sign-off     +81.7  0      +7.5    n/a       0   65,480 9,746
   r06_supply_feed        84f6ebc power, ir    n/a    n/a    n/a     n/a       n/a 65,480 9,746
   r07_base_resign        6581542 sign-off     +81.7  0      +7.5    n/a       0   65,480 9,746
   r08_eco_round0         1a375af sign-off (P) +42.7  0      +7.5    n/a       0   65,480 9,746
   r09_eco_round1_release d2cd42d ECO round 1  +33.0  0      +10.1   n/a       0   65,514 9,749
   r09_eco_round1_release 8ac6cb0 sign-off     +81.7  0      +7.5    n/a       0   65,480 9,746
   r09_eco_round1_release ff67a21 sign-off (P) +42.7  0      +7.9    n/a       0   65,514 9,749
   r10_contested_flag     384f07b ECO (C)      +32.9  0      +10.1   n/a       0   65,569 9,758
   r10_contested_flag     384f07b sign-off (C) +42.5  0      +8.4    n/a       0   65,569 9,758
   r11_release_1_1        f330af8 sign-off     +81.7  0      +7.5    n/a       0   65,480 9,746
   r11_release_1_1        f330af8 sign-off (P) +42.7  0      +7.9    n/a       0   65,514 9,749
   r11_release_1_1        f330af8 sign-off (C) +42.5  0      +8.4    n/a       0   65,569 9,758
   r12_speed_grade        20755d7 start (F)    -9.5   -48.5  +8.4    n/a       n/a 65,569 9,758
   r12_speed_grade        fd68da0 ECO round 3  +10.3  0      +12.0   n/a       0   65,755 9,771
   r12_speed_grade        fd68da0 sign-off (F) +17.6  0      +9.6    n/a       0   65,755 9,771
   r13_release_1_2        e0270d1 sign-off     +81.7  0      +7.5    n/a       0   65,480 9,746
   r13_release_1_2        e0270d1 sign-off (P) +42.7  0      +7.9    n/a       0   65,514 9,749
   r13_release_1_2        e0270d1 sign-off (C) +42.5  0      +8.4    n/a       0   65,569 9,758
   r13_release_1_2        e0270d1 sign-off (F) +17.6  0      +9.6    n/a       0   65,755 9,771
   r14_sram_model         2c3104e timing (M)   -13.9  -68.8  +7.5    n/a       n/a 65,480 9,746
   r14_sram_model         2c3104e timing (PM)  -52.9  -471.2 +7.9    n/a       n/a 65,514 9,749
   r14_sram_model         9f3ed2f ECO round 2  +14.2  0      +12.0   n/a       0   65,854 9,774
   r15_new_steppings      9f3ed2f ECO (C)      +32.9  0      +10.9   n/a       0   65,909 9,782
   r15_new_steppings      9f3ed2f start (FM)   -37.8  -629.7 +10.9   n/a       n/a 65,909 9,782
   r15_new_steppings      c528278 timing (F)   -2.0   -3.9   +9.1    n/a       n/a n/a    n/a
   r15_new_steppings      9f3ed2f ECO round 3  +10.3  0      +12.0   n/a       0   66,250 9,807
   r16_steppings_signoff  9f3ed2f sign-off (P) +15.2  0      +10.7   n/a       0   65,854 9,774
   r16_steppings_signoff  fa0b720 sign-off (C) +15.2  0      +9.1    n/a       0   65,909 9,782
   r16_steppings_signoff  fa0b720 sign-off (F) +10.8  0      +10.6   n/a       0   66,250 9,807
   r16_steppings_signoff  fa0b720 sign-off (M) -13.9  -68.8  +7.5    n/a       0   65,480 9,746
   r17_drc_windows_factor f90f29c start (F)    -36.8  -393.4 +9.1    n/a       n/a 65,909 9,782
   r17_drc_windows_factor f90f29c timing (F)   -2.0   -3.9   +10.6   n/a       n/a n/a    n/a
   r17_drc_windows_factor aebe113 DRC (C)      n/a    n/a    n/a     n/a       0   65,909 9,782
   r17_drc_windows_factor f90f29c DRC (F)      n/a    n/a    n/a     n/a       0   66,250 9,807
   r18_release_1_3        e4f7042 sign-off (M) -13.9  -68.8  +7.5    n/a       0   65,480 9,746
   r18_release_1_3        e4f7042 sign-off (P) +15.2  0      +10.7   n/a       0   65,854 9,774
   r18_release_1_3        e4f7042 sign-off (C) +15.2  0      +9.1    n/a       0   65,909 9,782
   r18_release_1_3        e4f7042 sign-off (F) +10.8  0      +10.6   n/a       0   66,250 9,807
   r19_drc_more_seeds     147dc27 DRC (P)      n/a    n/a    n/a     n/a       0   65,854 9,774
   r19_drc_more_seeds     147dc27 DRC (F)      n/a    n/a    n/a     n/a       0   66,250 9,807
   r20_base_stepping      5c825ce start (BM)   -15.9  -71.5  +7.3    n/a       n/a 65,480 9,746
   r20_base_stepping      5c825ce ECO (B12)    +11.1  0      +12.0   n/a       0   65,806 9,770
   r20_base_stepping      5c825ce timing (B12) +13.0  0      +9.6    n/a       n/a 65,806 9,770
   r20_base_stepping      5c825ce ECO (B)      +11.1  0      +13.8   n/a       0   66,332 9,809
   r20_base_stepping      5c825ce timing (B)   +12.9  0      +12.2   n/a       n/a 66,332 9,809
   r20_base_stepping      6b7a549 ECO (B2)     +11.1  0      +14.0   n/a       0   66,382 9,812
   r20_base_stepping      6b7a549 timing (B2)  +12.9  0      +12.5   n/a       n/a 66,382 9,812
   r21_release_gate       5c825ce sign-off (M) -13.9  -68.8  +7.5    n/a       0   65,480 9,746
   r22_drc_windows_base   19b1de5 DRC (B)      n/a    n/a    n/a     n/a       0   66,382 9,812
   r22_drc_windows_base   19b1de5 DRC (C)      n/a    n/a    n/a     n/a       0   65,909 9,782
   r23_release_1_4        19b1de5 sign-off     +12.9  0      +12.5   n/a       0   66,382 9,812
   r23_release_1_4        19b1de5 sign-off (P) +15.2  0      +10.7   n/a       0   65,854 9,774
   r23_release_1_4        19b1de5 sign-off (C) +15.2  0      +9.1    n/a       0   65,909 9,782
   r23_release_1_4        19b1de5 sign-off (F) +10.8  0      +10.6   n/a       0   66,250 9,807
   r24_reset_mend         1e523ba sign-off     n/a    n/a    n/a     n/a       0   66,357 9,809
   r24_reset_mend         950b9de sign-off     +12.9  0      +12.5   n/a       0   66,357 9,809
   r24_reset_mend         950b9de sign-off (P) +15.2  0      +10.7   n/a       0   65,829 9,771
   r24_reset_mend         950b9de sign-off (C) +15.2  0      +9.4    n/a       0   65,884 9,779
   r24_reset_mend         950b9de sign-off (F) +10.8  0      +10.6   n/a       0   66,225 9,804
   ====================== ======= ============ ====== ====== ======= ========= === ====== =============

In r01 the slack is synthesis's own estimate with its wire model. The sign-off
rows are whole sign-off runs with extracted parasitics and hold at FF, at the
base revision's 0.980 ns or, where marked (P) and (C), at the production and
contested-flag revisions' 0.941 ns, or, where marked (F), at the speed grade's
0.889 ns. The start (F) row is sign-off's timing of the contested-flag
database at 0.889 ns (``--only slack,electrical``), and the start (FM) row the
flow's survey of the new one under the model. The timing (PM) row is
sign-off's timing of release 1.2's production database under the model, and
the timing (F) row of r15 sign-off's timing of the speed grade's round 1 as
first built, which decided round 2. In r17 the start (F) and timing (F) rows
are sign-off's timing of the speed grade's start and of its round 1 as built,
under the model. In r20 the start (BM) row is the flow's survey of the
netlist-freeze database at 0.980 ns under the model, the ECO (B12) and timing
(B12) rows the flow's and sign-off's timing of the base round's first build
with a 12 ps hold target, the ECO (B) and ECO (B2) rows the flow's timing of
rounds 1 and 2 as built, and the timing (B) and timing (B2) rows sign-off's
timing of them (``--only slack,electrical,frozen``, and clocks for round 2),
all at 0.980 ns. The sign-off (M) row of r21 is the whole run with the release
bars on the netlist-freeze database under the model, which ended SIGNOFF FAIL.
From r23 on, an unmarked sign-off row is the base stepping. The sign-off rows of r24 are whole runs with ``--record`` and without the release bars, of the revisions with the reset mend. The r24 row on commit 1e523ba is the base's first whole run, which ended SIGNOFF FAIL on the exceptions check alone; its slack and hold figures were overwritten by the rerun into the same folder and are not given. The DRC rows of
r17, r19 and r22 are the further sign-off draws of the DRC windows and the
kit's deck on the windows that no draw reached, on the revision marked, (B)
being the base stepping. The ECO (C) row of r15 is the contested-flag stage's
own timing, which does not read the model. The ECO round 1, ECO (C), ECO
(B12), ECO (B) and ECO round 3 rows are the flow's own timing of the stage on
extracted wires. Their DRC column counts markers of the kit's deck beyond
those of stock blocks; other DRC figures are the router's. r06 measured power
and static drop alone. The cells column counts standard cells without taps and
fill, and the area column their area, without the ten SRAMs (6,879.7 um2). The
overflow column is the global router's demand over the adjusted capacity of
the gcell edges (tracks held in reserve for detailed routing), not over the
real tracks.
