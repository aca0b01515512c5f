Runs
====

The commits that runs r10 to r12 name (``f74d477``, ``1ab3109``, ``3239254``, ``15501b3``, ``a2e9f68``,
``c6f7cd0``, ``a97b392`` and ``a841a9f``) are not in the project's history: their changes stand, with
the later ones, in ``c3cab41`` to ``fc5a665``, whose files are those that the runs' last commit held.

One row per run that reached a stage. Slack is at the SS corner with 5% derates and the SDC's
uncertainty; placement rows have ideal clocks and estimated wires.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow (gcell edges)
     - DRC
     - Area (um2)
     - Record
   * - r01
     - ``ssm_slice``
     - synthesis
     - -48.0
     - -1,176
     - not timed
     - not routed
     - not run
     - 8,261 (cells and macros)
     - ``r01_first_synthesis.rst``
   * - r02
     - ``ssm_slice``
     - global placement
     - +38.4
     - 0
     - not timed
     - 0
     - not run
     - 15,864 (die)
     - ``r02_square_slice_and_spine.rst``
   * - r02
     - ``dalry_ssm``
     - global placement
     - -1,011
     - -13,955
     - not timed
     - 8,059
     - not run
     - 162,450 (die)
     - ``r02_square_slice_and_spine.rst``
   * - r03
     - ``ssm_slice``
     - placement (repaired)
     - +41.1
     - 0
     - not timed
     - 6
     - not run
     - 17,222 (die)
     - ``r03_wide_slice.rst``
   * - r03
     - ``dalry_ssm``
     - placement (repaired)
     - -1.4
     - -1.4
     - not timed
     - 2
     - not run
     - 162,450 (die)
     - ``r03_wide_slice.rst``
   * - r04
     - ``ssm_slice``
     - placement (repaired)
     - +24.5
     - 0
     - not timed
     - 17
     - not run
     - 17,222 (die)
     - ``r04_bench_passing_rtl.rst``
   * - r04
     - ``dalry_ssm``
     - placement (repaired)
     - -23.4
     - -23.4
     - not timed
     - 2
     - not run
     - 162,450 (die)
     - ``r04_bench_passing_rtl.rst``
   * - r05
     - ``ssm_slice``
     - routed, finished (run 4)
     - +37.7
     - 0
     - +10.4 (FF)
     - 3 (over adjusted capacity)
     - 0 router markers; deck 0 on run 2
     - 17,222 (die)
     - ``r05_slice_signoff.rst``
   * - r05
     - ``dalry_ssm``
     - routed, finished (run 2)
     - -16.5
     - -255.6
     - +7.7 (FF)
     - 13 (over adjusted capacity)
     - 0 router markers; deck not run
     - 162,450 (die)
     - ``r05_slice_signoff.rst``
   * - r06
     - ``dalry_ssm``
     - routed, finished (run 3)
     - +67.8
     - 0
     - +3.1 (FF)
     - not read
     - 0 router markers
     - 162,450 (die)
     - ``r06_first_full_signoff.rst``
   * - r06
     - ``dalry_ssm``
     - routed, finished (run 4)
     - +36.6
     - 0
     - +9.0 (FF)
     - not read
     - 0 router markers
     - 162,450 (die)
     - ``r06_first_full_signoff.rst``
   * - r06
     - ``ssm_slice``
     - signed off but mutants (clean clone, ``7696f5a``)
     - +52.4 (sign-off +56.6)
     - 0
     - +9.7 (sign-off +10.0)
     - 60
     - 0 router markers; deck pass
     - 17,421 (die)
     - ``r06_first_full_signoff.rst``
   * - r06
     - ``dalry_ssm``
     - routed, sign-off stopped (clean clone, ``7696f5a``)
     - +43.6 (sign-off: slack passes)
     - 0
     - +8.7
     - 55
     - 0 router markers
     - 162,450 (die)
     - ``r06_first_full_signoff.rst``
   * - r06
     - ``dalry_ssm``
     - sign-off, four misses (clean clone, ``1babd63``)
     - +54.8 (sign-off +54.6)
     - 0
     - +7.6
     - 52
     - 0 router markers; deck 1,565 (M4.W.3)
     - 162,450 (die)
     - ``r06_first_full_signoff.rst``
   * - r07
     - ``ssm_slice``
     - sign-off, gatesim misses (clean clone, ``a459573``)
     - +34.6 (sign-off +38.5)
     - 0
     - +5.6 (sign-off +7.8)
     - not read
     - 0 router markers; deck 0
     - 17,421 (die)
     - ``r07_review_cases.rst``
   * - r07
     - ``dalry_ssm``
     - routed (clean clone, ``a459573``), sign-off not started by ``make signoff``
     - +66.5
     - 0
     - +9.6
     - not read
     - 0 router markers
     - 162,450 (die)
     - ``r07_review_cases.rst``
   * - r08
     - ``ssm_slice``
     - sign-off, gatesim open (clean clone, ``7c5adbb``)
     - +38.5 (sign-off)
     - 0
     - +7.8 (sign-off)
     - 2 tracks on 2 edges (global route, last pass)
     - 0 router markers; deck 0
     - 17,421 (die)
     - ``r08_reference_delays_and_supply.rst``
   * - r08
     - ``dalry_ssm``
     - sign-off stopped, drop 14.68% (clean clone, ``7c5adbb``)
     - +66.5 (sign-off: slack passes)
     - 0
     - +9.6 (flow)
     - 36 tracks on 36 edges (global route, last pass)
     - 0 router markers; deck not ended
     - 162,450 (die)
     - ``r08_reference_delays_and_supply.rst``
   * - r08
     - ``ssm_slice``
     - routed trial, reference delays (``e1deb86`` RTL)
     - +57.6 (flow)
     - 0
     - +9.95 (flow)
     - 8 tracks on 8 edges (global route, last pass)
     - 0 router markers
     - 17,421 (die)
     - ``r08_reference_delays_and_supply.rst``
   * - r08
     - ``dalry_ssm``
     - routed trial, new supply mesh (slice of ``7c5adbb``)
     - +35.0 (flow)
     - 0
     - +8.7 (flow)
     - 18 tracks on 18 edges (global route, last pass)
     - 0 router markers
     - 162,450 (die)
     - ``r08_reference_delays_and_supply.rst``
   * - r08
     - ``ssm_slice``
     - sign-off, bench misses (clean clone, ``9cd4475``)
     - +61.8 (sign-off)
     - 0
     - +9.8 (sign-off)
     - 8 tracks on 8 edges (global route, last pass)
     - 0 router markers; deck 0
     - 17,421 (die)
     - ``r08_reference_delays_and_supply.rst``
   * - r08
     - ``dalry_ssm``
     - sign-off, drop 4.30% and bench misses (clean clone, ``9cd4475``)
     - +50.4 (sign-off)
     - 0
     - +7.3 (sign-off)
     - 13 tracks on 13 edges (global route, last pass)
     - 0 router markers; deck passes
     - 162,450 (die)
     - ``r08_reference_delays_and_supply.rst``
   * - r09
     - ``ssm_slice``
     - sign-off, open on mutants (clean clone, ``e31cdbb``)
     - +61.8 (sign-off)
     - 0
     - +9.8 (sign-off)
     - 8 tracks (global route, final congestion report)
     - 0 router markers; deck 0
     - 17,421 (die)
     - ``r09_mutant_reading_and_column_mesh.rst``
   * - r09
     - ``dalry_ssm``
     - sign-off, open on mutants and levels (clean clone, ``e31cdbb``)
     - +33.1 (sign-off)
     - 0
     - +9.5 (sign-off)
     - 11 tracks (global route, final congestion report)
     - 0 router markers; deck passes
     - 162,450 (die)
     - ``r09_mutant_reading_and_column_mesh.rst``
   * - r10
     - ``ssm_slice``
     - placement (``f74d477``, before the area attempts)
     - +49.7
     - 0
     - not timed
     - not read
     - not run
     - 17,421 (die), 59.7% at start
     - ``r10_slice_area.rst``
   * - r10
     - ``ssm_slice``
     - placement, attempt 1 (synthesis for area)
     - +50.5
     - 0
     - not timed
     - not read
     - not run
     - 17,421 (die), 58.9% at start
     - ``r10_slice_area.rst``
   * - r10
     - ``ssm_slice``
     - clock tree, attempt 2 (clock gates)
     - -3.2 (reset bound), +21.2 (``core_clk``)
     - -3.2
     - +24.5 (SS)
     - not routed
     - not run
     - 17,421 (die), 55.9% at start
     - ``r10_slice_area.rst``
   * - r10
     - ``ssm_slice``
     - routed, finished, attempt 3 (clock gates, faster tree); partial sign-off passes
     - +38.9 (reset bound), +39.2 (``core_clk``); sign-off +43.3
     - 0
     - +5.8 (FF); sign-off +6.1
     - not read
     - 0 router markers
     - 17,421 (die), 56.0% at start
     - ``r10_slice_area.rst``
   * - r10
     - ``dalry_ssm``
     - routed on attempt 3's slice, with the ECO and own checks; flat timing fails
     - +0.7 (flat)
     - 0
     - -39.2 (flat, SS)
     - not read
     - not run
     - 162,450 (die)
     - ``r10_slice_area.rst``
   * - r11
     - ``ssm_slice``
     - sign-off (clean clone, ``f74d477``), failed on a time-out of power and drop; SIGNOFF PASS when run again
     - +61.8 (sign-off)
     - 0
     - +9.8 (sign-off)
     - 8 tracks (layout of r09)
     - 0 router markers; deck passes
     - 17,421 (die)
     - ``r11_signoff_with_eco.rst``
   * - r11
     - ``ssm_slice_eco``
     - sign-off, SIGNOFF PASS
     - +42.3 (sign-off)
     - 0
     - +9.7 (sign-off)
     - not read
     - 0 router markers; deck passes
     - 17,421 (die)
     - ``r11_signoff_with_eco.rst``
   * - r11
     - ``dalry_ssm``
     - sign-off stopped after 682 s (layout of r09)
     - +33.1 (r09)
     - 0
     - +9.5 (r09)
     - 11 tracks (r09)
     - not run
     - 162,450 (die)
     - ``r11_signoff_with_eco.rst``
   * - r11
     - ``dalry_ssm_eco``
     - sign-off; first run failed LVS (GDS merge) and slew, fixed; third run unfinished at landing
     - +28.3 (sign-off, third run)
     - 0
     - +9.1 (sign-off, third run)
     - not read
     - see the record
     - 162,450 (die)
     - ``r11_signoff_with_eco.rst``
   * - r12
     - ``ssm_slice``
     - synthesis of the loop change (``c6f7cd0``)
     - +3 (synthesis estimate)
     - 0
     - not timed
     - not routed
     - not run
     - 10,477.5 (cells and macros)
     - ``r12_loop_gains.rst``
   * - r13
     - ``ssm_slice``
     - sign-off (clean clone, ``0e3bba1``), failed on mutants (25 of 30) and a time-out of power and drop
     - +39.1 (sign-off)
     - 0
     - +9.7 (sign-off)
     - 9 tracks
     - 0 router markers; deck passes
     - 17,421 (die)
     - ``r13_signoff_loop_rtl.rst``
   * - r13
     - ``dalry_ssm``
     - routed; sign-off stopped (the slice's run failed)
     - +35.9 (flow), +35.3 (flat)
     - 0
     - +9.1 (flow and flat)
     - 24 tracks
     - 0 router markers
     - 162,450 (die)
     - ``r13_signoff_loop_rtl.rst``
   * - r13
     - ``ssm_slice_eco``
     - ECO (``855f5c5``); sign-off failed on mutants (25 of 30) and a time-out of power and drop
     - +33.5 (sign-off timing)
     - 0
     - +9.8 (sign-off timing)
     - not read
     - see the record
     - 17,421 (die)
     - ``r13_signoff_loop_rtl.rst``
   * - r13
     - ``dalry_ssm_eco``
     - ECO (``855f5c5``); sign-off not run
     - +52.2 (flow), +20.9 (flat)
     - 0
     - +9.0 (flow and flat)
     - not read
     - not run
     - 162,450 (die)
     - ``r13_signoff_loop_rtl.rst``
   * - r14
     - ``ssm_slice``
     - synthesis of the large-client change (``3a4f3f7``)
     - +3 (synthesis estimate)
     - 0
     - not timed
     - not routed
     - not run
     - 10,499.5 (cells and macros)
     - ``r14_large_client.rst``
   * - r15
     - ``ssm_slice``
     - routed and signed off (``76d6272``); sign-off failed on gate simulation (testbench rule) and
       mutants (22 of 30)
     - +37.5 (sign-off timing)
     - 0
     - +10.4 (sign-off timing)
     - 9 tracks
     - 0 router markers
     - 17,421 (die)
     - ``r15_port_repairs.rst``
   * - r15
     - ``dalry_ssm``
     - routed and signed off (``76d6272``); sign-off failed only on levels
     - +41.1 (sign-off timing), +25.7 (flat)
     - 0
     - +9.9 (sign-off timing), +10.1 (flat)
     - 33 tracks
     - 0 router markers
     - 162,450 (die)
     - ``r15_port_repairs.rst``
   * - r15
     - ``ssm_slice_eco``
     - ECO (``76d6272``); sign-off failed on gate simulation and mutants, as the frozen slice
     - +30.8 (sign-off timing)
     - 0
     - +6.9 (sign-off timing)
     - not read
     - see the record
     - 17,421 (die)
     - ``r15_port_repairs.rst``
   * - r15
     - ``dalry_ssm_eco``
     - ECO (``76d6272``); sign-off failed only on levels
     - +28.9 (sign-off timing), +27.1 (flat)
     - 0
     - +5.9 (sign-off timing), +6.2 (flat)
     - not read
     - see the record
     - 162,450 (die)
     - ``r15_port_repairs.rst``
   * - r16
     - ``ssm_slice``, ``ssm_slice_eco``
     - signed off (``1d1155d``): SIGNOFF PASS at both; the tops' runs stopped before a verdict
     - +37.5, +30.8 (sign-off timing)
     - 0
     - +10.4, +6.9 (sign-off timing)
     - as r15
     - 0 router markers
     - 17,421 (die)
     - ``r15_port_repairs.rst``
   * - r17
     - ``ssm_slice``
     - signed off (``793eb16``): SIGNOFF PASS; the run was stopped after this verdict
     - +55.8 (sign-off timing)
     - 0
     - +10.3 (sign-off timing)
     - 2 (global route)
     - 0 router markers
     - 17,421 (die)
     - ``r17_full_queue_order.rst``
   * - r17
     - ``dalry_ssm_eco``
     - ECO (``793eb16``); flat timing failed at the MTN inputs, no sign-off
     - -113.0 (flat)
     - -161.3 (flat)
     - +6.6 (flat, SS)
     - not read
     - not judged
     - 162,450 (die)
     - ``r17_full_queue_order.rst``
   * - r18
     - ``ssm_slice``
     - signed off (``82a16a1``): SIGNOFF PASS
     - +55.8 (sign-off timing); +52.6 (flow)
     - 0
     - +10.3 (sign-off timing)
     - 2 (global route)
     - 0 router markers
     - 17,421 (die)
     - ``r17_full_queue_order.rst``
   * - r18
     - ``dalry_ssm``
     - signed off (``82a16a1``): SIGNOFF PASS
     - +39.8 (sign-off timing), +43.9 (flat)
     - 0
     - +1.8 (sign-off timing), +5.0 (flat, FF)
     - 36 (global route)
     - 0 router markers
     - 162,450 (die)
     - ``r17_full_queue_order.rst``
   * - r18
     - ``ssm_slice_eco``
     - ECO and sign-off (``82a16a1``): SIGNOFF PASS
     - +30.5 (sign-off timing)
     - 0
     - +6.6 (sign-off timing)
     - not read
     - 0 router markers
     - 17,421 (die)
     - ``r17_full_queue_order.rst``
   * - r18
     - ``dalry_ssm_eco``
     - ECO and sign-off (``82a16a1``): SIGNOFF PASS
     - +37.9 (sign-off timing), +25.9 (flat)
     - 0
     - +2.6 (sign-off timing), +6.7 (flat, FF)
     - not read
     - 0 router markers
     - 162,450 (die)
     - ``r17_full_queue_order.rst``
   * - r19
     - ``ssm_slice``
     - signed off (``154e6a2``): SIGNOFF PASS
     - +39.3 (sign-off timing); +34.8 (flow)
     - 0
     - +9.5 (sign-off timing)
     - 17 (global route)
     - 0 router markers
     - 17,421 (die)
     - ``r19_table_open_rule.rst``
   * - r19
     - ``dalry_ssm``
     - signed off (``154e6a2``): SIGNOFF PASS
     - +26.6 (sign-off timing), +34.8 (flat)
     - 0
     - +6.8 (sign-off timing), +5.4 (flat, FF)
     - 8 (global route)
     - 0 router markers
     - 162,450 (die)
     - ``r19_table_open_rule.rst``
   * - r19
     - ``ssm_slice_eco``
     - ECO and sign-off (``154e6a2``): SIGNOFF PASS
     - +29.3 (sign-off timing)
     - 0
     - +8.4 (sign-off timing)
     - not read
     - 0 router markers
     - 17,421 (die)
     - ``r19_table_open_rule.rst``
   * - r19
     - ``dalry_ssm_eco``
     - ECO (``a827995``) and sign-off: SIGNOFF FAIL on ``levels`` alone
     - +33.6 (sign-off timing), +24.5 (flat)
     - 0
     - +8.0 (sign-off timing), +6.5 (flat, FF)
     - not read
     - 0 router markers
     - 162,450 (die)
     - ``r19_table_open_rule.rst``
   * - r20
     - ``ssm_slice``
     - signed off (``cd4b832``): SIGNOFF PASS
     - +52.6 (sign-off timing); +41.5 (flow)
     - 0
     - +8.7 (sign-off timing)
     - 4 (global route)
     - 0 router markers
     - 17,421 (die)
     - ``r20_dry_move_requeue.rst``
   * - r20
     - ``dalry_ssm``
     - laid out again and signed off (``ef59c68``): SIGNOFF PASS
     - +38.4 (sign-off timing), +43.0 (flat)
     - 0
     - +8.6 (sign-off timing), +2.6 (flat, SS)
     - 13 (global route)
     - 0 router markers
     - 162,450 (die)
     - ``r20_dry_move_requeue.rst``
   * - r20
     - ``ssm_slice_eco``
     - ECO and sign-off (``cd4b832``): SIGNOFF PASS
     - +44.5 (sign-off timing)
     - 0
     - +9.0 (sign-off timing)
     - not read
     - sign-off ``routing`` and ``drc`` pass
     - 17,421 (die)
     - ``r20_dry_move_requeue.rst``
   * - r20
     - ``dalry_ssm_eco``
     - ECO (``ef59c68``) and sign-off: SIGNOFF PASS
     - +41.6 (sign-off timing), +35.9 (flat)
     - 0
     - +3.2 (sign-off timing), +2.7 (flat, FF)
     - not read
     - sign-off ``routing`` and ``drc`` pass
     - 162,450 (die)
     - ``r20_dry_move_requeue.rst``
