r09: the mutant check's reading of the reference lanes, and the top's mesh on the slice columns
===============================================================================================

Two open items of r08 were traced to their causes: the mutant check's own run with no mutant failed
``stamps`` in its reading of the RTL, and the top dropped 4.30% (VDD) and 5.47% (VSS) against its 2.5%
share. ``make signoff`` then ran from a clean clone of ``e31cdbb``.

The mutant check's reading of the RTL
-------------------------------------

The failing run reported ``slice 1 client 33: integrator 77100 -> 77100 on a saturated error
1513882048, 77702 expected``. Client 33 lies in lane 1 of its reference word, and the integrator
stays put when the client's learned bit is clear. To find the module, ``clock_recovery`` alone was
read with the check's front end and passes, written back as Verilog, and simulated beside the RTL on
the same random inputs. The outputs differed from cycle 29, in bit 50 of the reference word written
back (the learned bit of lane 2)::

    RTL              lanes 0x1bc8f 0x0c6df 0x10000 0x13664
    written back     lanes 0x1bc8f 0x0c6df 0x00000 0x13664

The assignment ``reference_update[17 * meas_open_client[1:0] +: 17] = {1'b1, trimmed}`` is written
back as a select that starts below bit 0 (``_6981_[$signed(_0768_) +: 68]``, base -17, -34 or -51).
The simulator drops the top bit of such a select: a module with only that assignment, written back the
same way, gave the wrong word on 149 of 200 random inputs in the simulator and on none in Icarus
Verilog, and the RTL of the same module matched a version with a constant select per lane on all of
them. The learned bit of lanes 1 to 3 was therefore never set in the check's reading, so every client
there stayed on its first measurement.

``fe5b73c`` writes the lane with one compare per lane and a constant select, which is the same logic.
The co-simulation of both readings of ``clock_recovery`` then agreed over 2,000,000 random cycles. CI
on ``9f74e42`` judged mutants again::

    FAIL  mutants      1 of 2 items passed, 2441 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)

The survivors of the "all" draw are the mark allocation in slice 1 (every free slot taken by one
stamp, seen in r08 too), the forget bit of ``clock_recovery`` inverted in slice 2, the request
synchronizer's first stage in ``config_bridge`` left without reset, and two selects in
``rx_readout``'s pick in slices 4 and 5. Both configurations list the miss in ``signoff/pending``.

The top's static drop
---------------------

The solver's current file of r08 shows each slice's current entering at x = 74.088 um (the slice's
centre line) on every one of its M6 VDD pin rows, 2 to 6 mA per row, nearly all of it flowing 0.97 um
to the M7 strap at x = 73.116 um. Spine cells beside ``u_slice0`` dropped about 7 mV and the slice's
node 30.1 mV. OpenROAD's solver, run with the sign-off's layer resistances and bump points on the
routed top of r08 with each slice at 79.94 mW, gave 4.28% and 5.47%, which matches the sign-off run,
so grid variants were tried that way on the floorplan of r08. Setting the M8 and M9 resistance to
nearly zero gave 0.44%, so most of the drop lay in the mesh between a slice's centre line and the
nearest bump column, which was up to 18.3 um away.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Grid (solver run, 79.94 mW per slice)
     - VDD
     - VSS
   * - r08: M7 pairs every 10.8 um, M8 and M9 every 11.25 um, bumps on every fourth strap
     - 4.28%
     - 5.47%
   * - dense mesh on the columns (below), M7 as r08
     - 2.91%
     - 4.13%
   * - dense mesh, M7 pairs of 1 um (over M7's width table, not used)
     - 1.09%
     - 1.33%
   * - dense mesh, M7 pairs of 0.544 um on the centre lines (``25f1032``)
     - 1.63%
     - 1.82%

``25f1032`` puts a VDD and a VSS M7 strap on either side of every slice column's centre line, one
pair every 12.636 um (a twelfth of the column pitch), and 2 um M8 and M9 straps of each supply every
6.318 um, with an M9 pair on each centre line. Bumps take every sixth M9 and every seventh M8 strap of
their supply (37.908 by 44.226 um), with VDD columns next to the slice centres. The same solver run on
the routed trial top of ``25f1032`` gave the same 1.63% and 1.82%.

A trial sign-off of the drop on that top counted every slice at 0 W, because the slice's own report
in the trial tree came from another build, and it was stopped; the figures above are the solver's.

make signoff of e31cdbb
-----------------------

``make signoff SIGNOFF_JOBS=3 SIGNOFF_FLAGS="--record -j 10"`` ran from a clean clone. Both layouts
took 6 minutes 14 seconds, the slice's sign-off 85 minutes and the top's 107, with other runs beside
them. Both ended open on the mutant check alone (and, at the top, on the levels check, which needs
the slice's run to pass)::

    SIGNOFF OPEN ssm_slice (not signed off): 26 passed; open: mutants
    SIGNOFF OPEN dalry_ssm (not signed off): 27 passed; open: mutants, levels
    PASS  ir           2 of 2 items passed, 3440 s
            drop/VDD 1.6359 % (at most 2.5), 11.5 mV at u_slice3 (74.088, 224.823)
            drop/VSS 1.8261 % (at most 2.5), 12.8 mV at u_slice3 (74.088, 225.207)
    PASS  VDD: ssm_slice 0.401% + dalry_ssm 1.636% = 2.037% (at most 3.0%)
    PASS  VSS: ssm_slice 0.403% + dalry_ssm 1.826% = 2.229% (at most 3.0%)

Gate simulation passed at both levels, so the bench changes of ``6cd650c`` hold on the netlists. The
slice's netlist is the same as in r08 (41,957 cells at synthesis), and so are its figures. The top's
setup slack fell from +50.4 to +33.1 ps; its worst flat path is now a ``tb_time`` input into its port
register (+35.4 ps), and the placement moved with the new M7 straps. The slice's mutant draw caught 25
of 30 (survivors in the readout's blocked and unread compares, the writer's distance, mark slot 10 and
the readout's pick) and 16 of 20 control mutants; the top's draw was the same as CI's on ``9f74e42``.
Every own check passed, and the ECO of both levels ran (0 banned instances; 0.59% and 2.06% of the
unbanned cells moved; ECO flat timing +30.6 ps setup and +8.7 ps hold). The ECO slice's sign-off had
run for four minutes when it was stopped to land, and the ECO top's was not reached.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r08 (``9cd4475``)
     - r09 (``e31cdbb``)
   * - Top drop, VDD and VSS
     - 4.30%, 5.47% (fail)
     - 1.64%, 1.83%
   * - Top setup and hold by sign-off
     - +50.4 ps, +7.3 ps
     - +33.1 ps, +9.5 ps
   * - Flat setup (SS) and hold (FF)
     - +54.9 ps, +7.3 ps
     - +35.4 ps, +8.4 ps
   * - Gate simulation, both levels
     - fail
     - pass
   * - Mutants (all draw), slice and top
     - no mutant judged
     - 25 of 30, 25 of 30
   * - Verdicts, slice and top
     - FAIL, FAIL
     - OPEN, OPEN

The bench changes of ``0a22fbb`` came after this run. They fill all sixteen mark slots of every slice
and check a walked client's relearned reference. The sign-off part of CI on ``0a22fbb`` then caught 26
of 30 mutants (16 of 20 in control logic) in the slice's draw and 27 of 30 (15 of 20) in the top's;
each run failed only on the pending row of its miss, which was then removed::

    slice  mutants_percent 86.7, control_mutants_percent 80.0
    top    mutants_percent 90.0, control_mutants_percent 75.0
    fail pending/*: nothing fails under the pending row dalry_ssm:mutants: remove the row

The top's remaining survivors are the request synchronizer's first stage and a load in the readout's
fetch, both of which act in the same cycles as the design, and a select in the readout's pick, which
changes only the order among clients that the interface leaves free.

Loop gains for rarely measured clients
--------------------------------------

A model of one client's loop with the RTL's arithmetic, and the far end arming one client at a time,
put the measurement interval at 128 clients and K = 8 near 40 rounds, not 16, because each arming
waits for the client's next written block. It also showed that the integral step must shrink, not
grow, as that interval grows. A trial fix (a pass timer with one bit per client, an integral step 256
times smaller that halves with each doubling of the pass, and a proportional limit of 64 to 128
cycles) lost no block in the model and passed ``backlog_drain``, but left ``backlog_build`` failing
(mean residence 1,131 against 1,400 +- 100), made ``rx_pass`` fail (1,119 against 1,088) and left
clients of three sub-slots 210 to 510 cycles from G. It was not taken, and R28 stays open.

Not run: the ECO levels' sign-off, and a whole CI run on the landed commit.
