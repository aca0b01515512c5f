r06: the top closes, and make signoff from a clean clone
========================================================

The top was laid out twice more in the working tree (runs 3 and 4) to clear the misses that r05
left, with partial sign-off runs between them. ``make signoff`` then ran from a clean clone of
commit ``7696f5a``: both levels from synthesis to GDS, a full ``signoff run`` of each level with
``--record``, and the project's own checks. The top's sign-off in that run found six more misses,
which were mended, and the top was built and signed off again from a clean clone of ``1babd63``.

Top, run 3 (commit ``4ee7707``)
-------------------------------

r05's only setup miss ran from ``mtn_tx_ready`` through the FIFO's pop term into the collector's
reservation adder (-16.5 ps). The pop now reaches the counter one cycle late. A slot then stays
reserved for seven cycles against eight entries, so the collector can still issue every cycle, and
all six bench runs pass. Two constraint misses went at the same time. ``core_rst_n`` carries the
470 ps input budget that the limits ask of every functional port, and its bound is two core periods,
since the ready registers at both edges lie up to 540 um from the pin and the synchronized reset holds
their D inputs low for two edges after the release. ``scan_in[15]`` is timed against ``apb_pclk``,
because chain 15 begins with APB-domain registers (it had missed the crossing bound by 187.5 ps).

Placement read +81.5 ps, and the routed top +67.8 ps setup (SS), with hold at +3.1 ps (FF) and 0
router markers. A partial sign-off (crossings and the timing group) failed crossings. Synthesis had
built the top's reset bypass mux with a redundant term, so ``core_rst_n`` and ``apb_presetn`` still
reached synchronous resets and clock-gate enables with ``test_mode`` held low::

    fail reset/core_rst_n: apb_presetn reaches u_apb_regfile.u_rdata_gate.u_icg.ENA, which is no
         flip-flop, ... apb_presetn to u_apb_regfile.in_transfer: stage 1 of 2 must feed one
         flip-flop of its own clock and nothing else
    fail unlisted/func: 573 crossings with no [[crossing]] entry: u_config_bridge.ack (core_clk) to
         u_config_bridge.u_ack_sync.meta (apb_pclk), ...

Top, run 4 (commit ``a6f00f4``)
-------------------------------

The bypass is now one AO22 cell of two AND terms in the ``reset_synchronizer`` wrapper, which case
analysis closes. The configuration handshake got its crossing entries, and the ready registers,
which clear with their pins by design, an entry of their own. The scan output buffers lost the
brackets in their names, which had left four slice nets without parasitics in the slice's sign-off
of the r05 layout.

The routed top read +36.6 ps setup (SS) and +9.0 ps hold (FF). A partial sign-off of it left three
misses, each mended before the clean run:

* a false path from ``core_rst_n`` to the slice reset pins matched no path once the AO22 cell stood
  in the bypass, and was removed;
* the shift mode missed hold by up to 337 ps on 85 APB-to-core endpoints, where the core tree arrives
  about 390 ps after the APB tree. Nothing observed while shifting depends on them, so the shift
  constraints cut their hold and keep the hops into scan inputs. Flat timing had found the same 85
  endpoints first;
* the ready registers' crossing entry had not yet been written.

Clean clone of commit ``7696f5a``
---------------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Setup SS (ps)
     - Hold FF (ps)
     - Port registers (SS, FF)
     - Global route
     - Router markers
     - Area (um2), utilization
   * - ``ssm_slice``
     - +52.4
     - +9.7
     - 3.3, 4.0 ps
     - 60 edges over at the end, 28.5% used
     - 0
     - 10,313, 61%
   * - ``dalry_ssm``
     - +43.6
     - +8.7
     - 11.9, 13.3 ps
     - 55 edges over at the end, 13.0% used
     - 0
     - 109,918, 68%

Slack and hold are the flow's own final figures. An earlier clean clone of commit ``4431458`` built
the same layouts (equal cell counts and slack) and ran the slice's full sign-off, which passed every
check except mutants (24 of 30) and two pending rows that it showed to be stale. Those rows were
removed before ``7696f5a``.

The slice's sign-off in this run gave ``SIGNOFF OPEN``, with mutants its only open check::

    PASS  slack        42 of 42 items passed
    PASS  clocks       10 of 10 items passed
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
    OPEN  mutants      1 of 2 items passed
            fail all: 80 % (at least 85), 24 of 30 caught
    figures: setup_slack_ns=0.056573 hold_slack_ns=0.009962 power_mw=77.152 bench_slice_gbps=10.271
    SIGNOFF OPEN ssm_slice (not signed off): 25 passed; open: mutants

The static drop was 0.410% (VDD) and 0.388% (VSS) against 0.5%, at the transmit calendar's clock
buffer. The bench has since gained the checks that took the slice configuration's mutants to 27 of
30 and 16 of 20 (a ``--only mutants`` run outside CI), and the row was removed.

The top's sign-off in this run failed these, each mended in the commits up to ``1babd63``:

* equiv and rtl: twelve slice scan inputs, which the stitcher had moved from the top's scan inputs
  behind the top's share of each chain. The RTL already wires each slice's chains to the top's scan
  pins, so the top's share now follows the slice. The thirteenth changed input,
  ``u_slice1/slice_id[2]``, sat on the tie net that ``scan_out[12]`` had left, which still bore the
  port's name in the DEF. The structure check read the same net as two drivers on ``scan_out[12]``.
  The net is renamed now;
* structure: the chain-15 lockup latch and the ignored APB address bits 1:0 needed their allowances;
* grid: the top had no feed points. The bump points come from ``flow/dalry_ssm/bumps.py``, and a
  partial run on this layout passed grid, 7 of 7, with them;
* power and ir: the workload ran the APB clock at 1 ns during bulk configuration, faster than the
  10 ns that is signed off. The power run now keeps it at 10 ns throughout and takes the measuring
  window, whose ends the bench prints;
* electrical: ``mtn_tx_ready`` met logic with no buffer, since port buffering had left it out. The
  placement hook buffers every bare input now.

Slack (45 of 45), lvs, routing, gatesim, crossings, macros, coverage and bench passed in it. The run
was stopped after its electrical check, once the clean run of ``1babd63`` was ready to start.

The project's own checks in the same run, all passing:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing (``make check-flat-timing``)
     - func: +52.4 ps setup (SS), +5.8 ps hold (FF); shift: +2,614 ps setup, +5.8 ps hold. Inside
       the slices +52.4 and +10.2 ps, top paths +56.3 and +5.8 ps
   * - Scan shift (``make check-scan-shift``)
     - slice 2 chains (4,225 and 4,226 flops), top 16 chains (up to 4,709 flops; chain 15 of 605
       behind the lockup latch), every bit out as expected
   * - Stamp latency, floorplan and scan targets, four-state reset
     - pass
   * - SLVT share
     - 7.1% and 0.2% after synthesis, 3.9% and 4.6% routed

Clean clone of commit ``1babd63``: the top again
------------------------------------------------

Both levels were laid out again from a clean clone, and the top's full ``signoff run`` with
``--record`` and the own checks ran on them. The slice came out with the same DEF, netlist, LEF and
timing views as in the ``7696f5a`` run, so that run's slice sign-off stands for it. Its GDS differs
in 1,488 bytes at the same size, which fits the write times that a stream carries; the two were not
compared shape by shape.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup SS (ps)
     - Hold FF (ps)
     - Port registers (SS, FF)
     - Global route
     - Router markers
     - Area (um2), utilization
   * - ``dalry_ssm``
     - +54.8
     - +7.6
     - 15.5, 5.5 ps
     - 52 edges over at the end, 12.9% used
     - 0
     - 109,914, 68%

All the own checks passed again. Flat timing read +52.4 ps setup (SS, inside a slice) and +7.6 ps
hold (FF, in the top) in mission mode, and +2,695 ps and +7.6 ps while shifting. Every chain shifted
as expected, chain k now entering slice k/2 first (4,707 to 4,709 flops). The routed SLVT share is
3.9% in the slice and 4.3% in the top.

The top's full sign-off of this clone passed size, placement, structure, design, crossings (7 of 7),
equiv, rtl, grid, macros, bench, coverage, power, ir, lvs, routing, parasitics, slack (45 of 45),
corners, clocks, constrained, exceptions, sdc and mutants. The static drop read 0.49% (VDD) and 0.39% (VSS)
in its drop logs, against 2.5%. Two checks failed::

    FAIL  gatesim      10 of 12 items passed
            fail synth/test=workload: fails from seed2: BENCH FAIL slice 5 sent no stamp for the
                 check of its sync header (cycle 141657)
    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 166 pins over; worst u_client_collector.g_entry[2].entry[116]/SE
                 0.3678 ns (at most 0.32)

The slew misses sit on the scan-enable tree, the worst behind a BUFx2 leaf with 42 loads. The
gate-level miss comes from the stamp-header check that the bench had just gained, which allowed one
round for every slice's next stamp. Given three more rounds (``ae302d5``), a partial run of bench and
gatesim on the same layout failed the same start differently: 113 blocks of client 3.124 arrived on
``mtn_rx`` and were never delivered (cycle 137,608). The RTL run from the same seeds passes, and the
cause was not found. The mutant check passed (2 of 2) after 83 minutes. The run ended after 102 minutes::

    FAIL  drc          3 of 4 items passed
            fail rule/M4.W.3: 1565 of 'M4 vertical width may not be an even integer multiple of its
                 minimum width' at (450.41, 83.69) in dalry_ssm, ...; stock blocks have none
    FAIL  levels       0 of 1 items passed
            fail ssm_slice: no run of its own has judged this GDS
    figures: setup_slack_ns=0.05458 hold_slack_ns=0.007511 power_mw=10.081 bench_slice_gbps=10.271
    SIGNOFF FAIL dalry_ssm (not signed off): 24 passed; failed: gatesim, drc, electrical, levels

The DRC markers lie near the east end of the slice columns and were not read further. The levels
check wants a passing run of the slice on the same GDS, and the slice's run was OPEN on mutants in
the clone of ``7696f5a``. ``make check-ir-sum`` on the two reports read 0.901% (VDD) and 0.779%
(VSS) against 3%.
