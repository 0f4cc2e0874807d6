Runs
====

Each row is one run of the flow that decided something. Slack is at SS
(0.63 V, 100 C) with 5% OCV, 28 ps setup and 8 ps hold uncertainty; hold is at
FF where a clock tree exists, else at SS with ideal clocks. Figures that rest
on the memories' typical-only timing (derated by 10%) are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - cells
   * - r01
     - both
     - f40bafc
     - synthesis
     -
     -
     -
     -
     -
     - 3,134 + 8 x 3,421
     - 21,132 + 8 x 25,802
   * - r02
     - htf_slice
     - a6bc5b6
     - global route
     - -240.6
     - -27,900
     - 34.7
     - 0
     - not run
     - 3,940
     - 25,746
   * - r03
     - htf_top
     - 6b22209
     - placement
     - -0.8
     - -3.4
     - 19.5
     - not run
     - not run
     - 3,977
     - 22,043
   * - r04
     - htf_slice
     - bec9714
     - final, extracted
     - +18.5
     - 0
     - +16.7
     - 0
     - 0 markers
     - 4,659
     - 33,522
   * - r05
     - htf_top
     - 7fb6426
     - detailed route
     - +9.3 (global route)
     - 0
     - +15.0 (global route)
     - 0
     - 0 markers
     - 4,037
     - 26,378

   * - r06
     - htf_slice
     - f40ec9a
     - sign-off
     - +18.5
     - 0
     - +19.9
     - 0
     - 0 markers, DRC pass
     - 4,659
     - 33,522
   * - r07
     - htf_top
     - 2328ce1
     - final, extracted, sign-off
     - +28.8
     - 0
     - +4.0
     - 0
     - 3 markers
     - 4,060
     - 26,812
   * - r08
     - htf_slice
     - 99172c7
     - sign-off (make signoff, clean checkout)
     - +27.7
     - 0
     - +15.8
     - 0
     - 0 markers, DRC pass
     - 4,651
     - 33,503
   * - r08
     - htf_top
     - 99172c7
     - sign-off (make signoff, clean checkout)
     - +25.6
     - 0
     - +6.2
     - 0
     - 0 markers, DRC pass
     - 3,999
     - 25,860
   * - r09
     - htf_slice
     - 07ca855, resumed on bb76c45 from the ECO stage
     - sign-off (make signoff, clean checkout), SIGNOFF PASS
     - +20.8
     - 0
     - +17.7
     - 0
     - 0 markers, DRC pass
     - 4,655
     - 33,411
   * - r09
     - htf_top
     - 07ca855, resumed on bb76c45
     - sign-off: every check passed but goals, which a partial rerun could not judge
     - +31.6
     - 0
     - +9.9
     - 0
     - 0 markers
     - 3,988
     - 25,680
   * - r10
     - htf_slice
     - 8630d71
     - sign-off (make signoff, clean checkout), SIGNOFF PASS
     - +20.8
     - 0
     - +17.7
     - 0
     - 0 markers, DRC pass
     - 4,655
     - 33,411
   * - r10
     - htf_top
     - 8630d71
     - sign-off (make signoff, clean checkout), SIGNOFF PASS
     - +31.6
     - 0
     - +9.9
     - 0
     - 0 markers
     - 3,988
     - 25,680
   * - r11
     - htf_slice
     - 648ea79 (clean checkout), resumed on d2e05a7
     - sign-off (make signoff), SIGNOFF PASS
     - +29.8
     - 0
     - +14.2
     - 0
     - 0 markers, DRC pass
     - 4,539
     - 31,890
   * - r11
     - htf_top
     - 648ea79: sign-off failed hold (-3.2 ps); resumed on d2e05a7 from the ECO stage
     - sign-off (make signoff), SIGNOFF PASS; flat timing setup -1.3 ps
     - +29.1
     - 0
     - +10.1
     - 0
     - 0 markers
     - 3,989
     - 25,684
   * - x3
     - htf_top
     - ECO stage with estimated new nets, on r11's routed top
     - ECO, extracted; flat timing and sign-off's timing checks pass
     - +27.9
     - 0
     - +10.2
     - 0
     - 0 markers
     - 3,989
     - 25,676
   * - r12
     - htf_slice
     - a0c6b5a (clean checkout beside the locked limits, release bars)
     - sign-off (make signoff), SIGNOFF PASS with the release bars
     - +29.8
     - 0
     - +14.2
     - 0
     - 0 markers, DRC pass
     - 4,539
     - 31,890
   * - r12
     - htf_top
     - a0c6b5a (clean checkout beside the locked limits, release bars)
     - sign-off (make signoff), SIGNOFF FAIL on one slew item (320.1 ps); every project check passes
     - +30.8
     - 0
     - +7.9
     - 0
     - 0 markers, DRC pass
     - 4,046
     - 26,495
   * - r13
     - htf_slice
     - c2e99a4 (clean checkout of bc14a5d beside the locked limits, moved to c2e99a4 during the run)
     - sign-off (make signoff), SIGNOFF FAIL on the record only (exceptions, timed endpoints), 28 checks pass
     - +29.8
     - 0
     - +14.2
     - 0
     - 0 markers, DRC pass
     - 4,539
     - 31,890
   * - r14
     - htf_slice
     - af5e41e (clean checkout beside the locked limits; runs/signoff.csv of dba2c14)
     - sign-off (make signoff), SIGNOFF FAIL on the record only (setup slack), 28 checks pass
     - +9.2
     - 0
     - +14.2
     - 0
     - 0 markers, DRC pass
     - 4,545
     - 31,929
   * - r15
     - htf_slice
     - 058cfc9 (clone beside the locked limits, on a copy of r14's build: no stage ran again, layout of r14)
     - sign-off (make signoff, with --record), SIGNOFF PASS, 28 checks pass; every project check passes
     - +9.2
     - 0
     - +14.2
     - 0
     - 0 markers, DRC pass
     - 4,545
     - 31,929
   * - r15
     - htf_top
     - 058cfc9 (as the partition's row: layout of r14)
     - sign-off (make signoff, with --record), SIGNOFF PASS, 29 checks pass
     - +35.7
     - 0
     - +10.4
     - 0
     - 0 markers, DRC pass
     - 4,032
     - 26,303
   * - r16
     - htf_slice
     - 95127b5 (empty build folder, partition only)
     - final and views; every stage database equal to r14's by checksum
     - +9.2
     - 0
     - +14.2
     - 0
     - 0 markers, DRC not run
     - 4,545
     - 31,929
   * - x5
     - htf_top
     - ECO stage of da8ce37 (split of detoured nets), on r12's routed top
     - ECO, extracted; sign-off's timing checks pass; 1 router marker
     - +29.2
     - 0
     - +11.1
     - 0
     - 1 marker (M3 spacing), DRC not run
     - 4,047
     - 26,496
   * - x2
     - htf_slice
     - 74198bf (partition scan order by clock leaf, on a clone of bb24a86)
     - sign-off: 27 checks pass, record fails on the smaller cell area
     - +29.8
     - 0
     - +14.2
     - 0
     - 0 markers, DRC pass
     - 4,539
     - 31,890
   * - e1
     - htf_slice
     - 2b868fc (ECO stage on the routed partition of s5, working tree of ca60fce)
     - ECO, extracted
     - +5.3
     - 0
     - +18.2
     - 0
     - 0 markers
     - 4,647
     - 33,384

Records: ``r01_synthesis.rst``, ``r02_slice_place.rst``, ``r03_top_place.rst``,
``r04_slice_final.rst``, ``r05_top_route.rst``, ``r06_slice_signoff.rst``,
``r07_top_final.rst``, ``r08_signoff.rst``, ``r09_signoff.rst``, ``r10_signoff.rst``, ``r11_signoff.rst``, ``r12_signoff.rst`` (with x5), ``r13_signoff.rst``, ``r14_signoff.rst`` (with x14), ``r15_signoff.rst`` (with t15 and r16), ``x3_eco_estimate.rst`` (x3), ``eco_s5.rst`` (e1), ``x1_scan_order.rst`` (x1, an experiment on r08's clock-tree stage), ``x2_scan_order_slice.rst`` (x2).

RTL freeze: the RTL is frozen at commit bec9714, the last commit that changed
it; runs r04 to r15 and x2 are built from it.

Outlines at 52% partition utilization (r04, r05): the partition is
113.00 x 147.42 um (16,659 um2 outline, 16,096 um2 core); the die is an L of
640 x 320 um less the 160 x 107 um notch (187,680 um2), with 7.96 um channels
and a 21.06 um spine.
