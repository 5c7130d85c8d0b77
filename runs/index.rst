.. ============================================================================
.. index.rst
.. Table of layout and synthesis runs of spe
.. ============================================================================

==========
Run record
==========

Each run that decided something is listed below, with a short record of its
own. Timing is setup at SS 0.63 V 100 C with 5% derates and 30 ps
uncertainty; before the clock tree it is taken with ideal clocks. Hold is at
FF once a clock tree exists. Overflow counts global-route edges over capacity.
DRC counts router violations. Area is standard-cell area without the SRAMs.

==== ===================== ========= =========== ======== ======== ====== ======== ===== ======== ===============================
Run  Source                Stage     Cells       WNS (ps) TNS (ps) Hold   Overflow DRC   Area um2 Record
==== ===================== ========= =========== ======== ======== ====== ======== ===== ======== ===============================
r01  RTL before c1d3579    synthesis 29,925      -204.1   -2,679.5 n/a    n/a      n/a   4,702    r01_synthesis.rst
r02  RTL before c1d3579    placement 31,380      +28.9    0.0      n/a    3 trial  n/a   5,536.6  r02_placement.rst
r03  5d6e0e2               placement 31,966      +33.3    0.0      n/a    n/a      n/a   5,614.3  r03_lvt_registers.rst
r04  52fc7db               route     35,285      +22.1    0.0      +8.7   1 edge   0     5,952.0  r04_clock_tree_and_route.rst
r05  7cd6b10               sign-off  35,285      +31.8    0.0      +8.0   1 edge   0     5,952.0  r05_signoff.rst
r06  2628c9e               checks    n/a         n/a      n/a      n/a    n/a      n/a   n/a      r06_own_checks.rst
r07  48ade27               mutants   n/a         n/a      n/a      n/a    n/a      n/a   n/a      r07_round_robin_bound.rst
r08  6f2d260               sign-off  36,415      +34.4    0.0      +8.4   1 edge   0     6,079.5  r08_signoff.rst
r09  5c310f7               release   36,415      +34.4    0.0      +8.4   1 edge   0     6,079.5  r09_release.rst
r10  eb2ff9d               eco trial 36,415      +27.7    0.0      +8.6   n/a      0     6,079.5  r10_eco1.rst
r11  856d8eb               sign-off  36,415      +34.4    0.0      +8.4   n/a      0     6,079.5  r11_eco1_signoff.rst
r12  655afe1               release   36,415      +34.4    0.0      +8.4   n/a      0     6,079.5  r12_release_1_1.rst
r13  66e90db               sign-off  36,630      +30.9    0.0      +7.5   2 edges  0     6,068.9  r13_folded_sources.rst
r14  layout of r13         diagnosis 36,630      n/a      n/a      +7.5   n/a      n/a   6,068.9  r14_hold_and_power.rst
r15  e0722b6               trials    33,289      +31.6    0.0      +2.6   1 edge   0     5,757.8  r15_hold_and_clock_recovery.rst
r16  14829f8               release   33,289      +31.6    0.0      +2.6   1 edge   0     5,757.8  r16_release_2_0.rst
r17  ec3f4ca to d61a65a    trials    33,961      +39.1    0.0      +4.5   0 edges  0     5,819.4  r17_speed_grade_trials.rst
r18  2b9be56, spe          release   34,308      +30.7    0.0      +2.1   0 edges  0     5,835.3  r18_release_3_0.rst
r18  2b9be56, spe_1250     release   33,961      +46.9    0.0      +2.9   0 edges  0     5,819.4  r18_release_3_0.rst
r19  3d36c91, spe          release   34,308      +30.7    0.0      +2.1   0 edges  0     5,835.3  r19_release_3_0_1.rst
r19  3d36c91, spe_1250     release   33,961      +46.9    0.0      +2.9   0 edges  0     5,819.4  r19_release_3_0_1.rst
r20  a008d1c, trial A      glob. rt. 33,880      +26.9    0.0      +0.4   0 edges  n/a   5,786.1  r20_square_outline.rst
r20  1833e9f, trial B      glob. rt. 34,526      +20.2    0.0      +0.4   0 edges  n/a   5,852.9  r20_square_outline.rst
r20  28e479a, spe_square   sign-off  34,644      +30.3    0.0      +5.3   0 edges  0     5,861.6  r20_square_outline.rst
r20  before 9ee2ac6, C     sign-off  34,584      +31.9    0.0      +6.7   0 edges  0     5,835.5  r20_square_outline.rst
r21  9ee2ac6, spe          release   34,308      +30.7    0.0      +2.1   0 edges  0     5,835.3  r21_release_4_0.rst
r21  9ee2ac6, spe_1250     release   33,961      +46.9    0.0      +2.9   0 edges  0     5,819.4  r21_release_4_0.rst
r21  9ee2ac6, spe_square   release   34,584      +31.9    0.0      +6.7   0 edges  0     5,835.5  r21_release_4_0.rst
r22  777e8b1, trial        glob. rt. 35,086      +17.6    0.0      +0.5   0 edges  n/a   6,042.9  r22_parity_derivative.rst
r22  f973280, spe_parity   sign-off  35,251      +34.1    0.0      +7.3   0 edges  0     6,055.0  r22_parity_derivative.rst
r22  59a5124, spe_parity   sign-off  35,771      +29.4    0.0      +6.5   0 edges  0     6,099.8  r22_parity_derivative.rst
r23  888c08a, spe_square   trace     34,584      +31.9    0.0      +6.7   n/a      n/a   5,835.5  r23_square_register_skew.rst
r24  1dd96f2, spe          release   34,308      +30.7    0.0      +2.1   0 edges  0     5,835.3  r24_release_5_0.rst
r24  1dd96f2, spe_1250     release   33,961      +46.9    0.0      +2.9   0 edges  0     5,819.4  r24_release_5_0.rst
r24  1dd96f2, spe_square   release   34,584      +31.9    0.0      +6.7   0 edges  0     5,835.5  r24_release_5_0.rst
r24  1dd96f2, spe_parity   release   35,771      +29.4    0.0      +6.5   0 edges  0     6,099.8  r24_release_5_0.rst
r25  7ed897e, trial        sign-off  34,449      +50.9    0.0      +7.4   n/a      n/a   5,835.0  r25_clock_balance.rst
r25  7ed897e, parity trial sign-off  35,818      +21.6    0.0      +6.0   n/a      n/a   6,099.8  r25_clock_balance.rst
r26  e96de40, spe          release   34,449      +50.9    0.0      +7.4   0 edges  0     5,835.0  r26_release_6_0.rst
r26  e96de40, spe_1250     release   34,092      +46.7    0.0      +7.2   0 edges  0     5,834.5  r26_release_6_0.rst
r26  e96de40, spe_square   release   34,536      +31.0    0.0      +6.7   0 edges  0     5,837.8  r26_release_6_0.rst
r26  e96de40, spe_parity   release   35,818      +56.0    0.0      +8.3   0 edges  0     6,099.8  r26_release_6_0.rst
r27  trial, spe            sign-off  n/a         +64.1    0.0      +7.0   n/a      n/a   n/a      r27_bank_lead.rst
r27  trial, spe_1250 at 40 sign-off  n/a         +51.8    0.0      +6.6   n/a      n/a   n/a      r27_bank_lead.rst
r28  7476508, spe          release   34,382      +64.1    0.0      +7.0   0 edges  0     5,829.8  r28_release_6_1.rst
r28  7476508, spe_1250     release   34,111      +51.8    0.0      +6.6   0 edges  0     5,828.0  r28_release_6_1.rst
r28  7476508, spe_square   release   34,383      +59.1    0.0      +7.5   0 edges  0     5,817.8  r28_release_6_1.rst
r28  7476508, spe_parity   release   35,858      +81.8    0.0      +6.4   0 edges  0     6,107.0  r28_release_6_1.rst
==== ===================== ========= =========== ======== ======== ====== ======== ===== ======== ===============================
