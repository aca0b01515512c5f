Runs
====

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
