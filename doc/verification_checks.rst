Reset and stagger checks
------------------------

Two short simulations check the top's control in the simulator's four-state
mode. The simulator's command line is kept in ``tools/sim.mk``. Each check
runs from the repository root in well under a minute and writes only under
``build/checks/``.

==============================  ==============================================  =========================
command                         runs                                            passes when
==============================  ==============================================  =========================
``make check-reset-x``          ``reset_x_tb`` on ``pgt_top``                   ``RESET X PASS``
``make test-check-reset-x``     ``fft_valid`` left unknown, and a copy of the   both runs fail
                                APB slave whose ``pready`` is not reset
``make check-stagger``          ``stagger_tb`` on ``pgt_clock_ctrl``, the       ``STAGGER PASS``
                                gate connections and the ``test_se`` path in
                                the RTL
``make test-check-stagger``     four mutants of ``pgt_clock_ctrl`` and one of   every mutant fails
                                ``pgt_sync``
==============================  ==============================================  =========================

The targets come from ``tests/reset_x/reset_x.mk`` and
``tests/stagger/stagger.mk``. Without the top-level Makefile they run as
``make -f tests/reset_x/reset_x.mk check-reset-x`` and so on. A run that
cannot start, times out after 120 s or prints no verdict counts as a
failure.

=================  ==================  ==============================================
variable           default             meaning
=================  ==================  ==============================================
``CHECKS_BUILD``   ``build/checks``    results
``CHECK_RTL``      empty               RTL files under check, the list of
                                       ``design.json`` when empty
``RESET_X_FLAGS``  ``--read-rxmer``    also reads the RxMER registers after reset
=================  ==================  ==============================================

The bench files that the stagger check takes from ``rtl/`` (the clock
control, the synchronizer and the gating cell wrapper) come from
``CHECK_RTL`` as well, and so do the mutants of both checks.

Four-state reset check
~~~~~~~~~~~~~~~~~~~~~~

The bench ``tests/reset_x/reset_x_tb.sv`` drives ``pgt_top`` at its ports.
The file list takes the RTL from ``design.json`` and adds the PDK's SRAM
models (with ``FUNCTIONAL``) and its standard-cell models, which hold the
gating cell and the clock mux. clk, pclk and tck run at 8.333, 25 and 50 ns
with unrelated phases. All three resets are asserted from time 0, while
every other input has a fixed known value. They are released one after
another at 201.3, 213.9 and 226.4 ns.

The resets start low without an edge, so each flop takes its reset at the
first edge of its own clock. Sampling therefore starts at the second rising
tck edge (84 ns), while the resets are still asserted. At every falling clk
edge from then on the bench checks that:

* ``fft_ready``, ``dm_valid``, ``dm_sop``, ``apb_pready``, ``apb_pslverr``,
  ``tap_tdo`` and ``scan_out`` are 0 or 1
* ``fft_ready`` and ``dm_valid`` are 0 while ``rst_n`` is asserted
* ``dm_index``, ``dm_data``, ``dm_err`` and ``dm_map`` are known whenever
  ``dm_valid`` is 1

After release, the bench reads ``ID``, ``CONFIG`` and ``STATUS`` over APB,
with ``apb_prdata`` and ``apb_pslverr`` required known at ``apb_pready`` and
the reset values checked. It also shifts IDCODE out of the TAP and offers
four beats on the FFT link while the datapath is disarmed. It then runs
300 more clk cycles, about 545 samples in all.

With ``--read-rxmer`` (``+rxmer``) the bench also reads ``MER_CTRL``,
``MER_SUM`` and ``MER_BINS``, which must read 0 without ``pslverr``, and
expects six APB answers. The released top answers these addresses with
``pslverr``, so it fails this reading.

The fault ``+x_input=NAME`` leaves ``fft_valid``, ``apb_psel`` or
``tap_tms`` unknown through reset. ``--unreset-pready`` of
``scripts/check_reset_x.sh`` builds a copy of ``pgt_apb`` in the build
folder whose ``pready`` keeps its value in reset.

Note the following limits:

* No symbol is processed, so ``dm_valid`` stays 0 and the ``dm_`` data
  check is not exercised. The bench runs in ``tb/`` cover the data.
* RTL simulation is optimistic in ``if`` and ``case``, because an unknown
  condition takes the ``else`` branch. An unknown ``apb_psel`` leaves
  ``apb_pready`` at 0 rather than X, and the check sees it only as a
  missing APB answer. An unknown ``tap_tms`` shows only as a wrong IDCODE.
  No gate-level four-state run has been made.

Stagger and scan-enable guard check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench ``tests/stagger/stagger_tb.sv`` runs ``pgt_clock_ctrl`` alone,
with the PDK's gating cell, at ``test_mode`` = 1. It notes every rising edge
of the five gated clocks. A quarter period after each clk edge, it
classifies that edge by the registered scan enable just before it.

==================  =======================================================
rule                checked
==================  =======================================================
shift order         Outside a guard, a shift edge clocks exactly one group,
                    in the order lane3, lane2, lane1, lane0, top, starting
                    at lane3 after every guard.
guard               The scan enable register changes only at a rising clk
                    edge. From that edge on, all five gate enables are 0,
                    and the next five clk edges clock no group.
whole rounds        From the end of a guard to the change that ends it,
                    every group gets the same number of shift edges and the
                    last one is the top's.
capture             Every capture edge outside a guard clocks all five
                    groups.
root test enable    The five root cells' test enable is 0 at every edge. In
                    the RTL text the five root gates have ``test_enable``
                    tied to ``1'b0``, and every other ``pgt_clock_gate`` has
                    it on ``test_se`` or ``scan_enable``.
raw ``test_se``     In the RTL text the ``test_se`` port of ``pgt_top``
                    feeds ``u_clock_ctrl`` alone, and there it is named
                    once, at the ``d`` input of one ``pgt_sync`` on ``clk``.
                    In ``pgt_sync``, ``d`` is assigned to one register, and
                    that register is read only by the next stage.
latency             The tester changes ``test_se`` between clk edges, so the
                    next edge S takes it. A rise is registered at exactly
                    S + 2, and a fall at the first top edge from S + 2 on.
==================  =======================================================

The tester raises ``test_se`` before each of the five counter slots in
capture, and lowers it before each of the five slots in shift. Zero to two
whole rounds pass between the changes, which gives 25 shift phases and
50 guards. The bench fails if any slot is not covered.

The multicycle path on the scan enable in the constraints rests on the
guard rule and the raw ``test_se`` rule. The register launches at clk edge
E0, and the first gated edge that can take the new value is E6, so a setup
multicycle of five clk cycles holds. Edge E0 itself may clock the group of
its slot. That group still takes the old value, as in an ordinary same-edge
hold path. Since only the synchronizer's second stage feeds the register
and the guard, a change of ``test_se`` near a clk edge cannot move the
register without the guard. The simulation cannot show metastability, so
that part rests on the RTL text rule.

The mutants are built from the RTL in ``build/checks/stagger/mutants/``:

==================  ===========================================  ============================
mutant              change                                       reported as
==================  ===========================================  ============================
root_test_enable    root gates' test enable on ``scan_enable``   root gate test enable, RTL
                                                                 text and simulation
short_guard         guard count loaded with 2 instead of 4       gated edges inside the guard
slot_order          slot order reversed                          shift edge pulses
raw_test_se         the change and the register taken from the   raw ``test_se``, RTL text and
                    raw port again                               latency
one_stage_sync      ``pgt_sync`` output from its first stage     raw ``test_se``, RTL text and
                                                                 latency
==================  ===========================================  ============================

``scripts/check_stagger_rtl.py --clock-ctrl FILE`` checks another copy of
the clock control with the same bench.

Status
~~~~~~

================================  =======  =======================================
run                               time     result
================================  =======  =======================================
``make check-reset-x``            0.6 s    pass, 545 samples, 3 APB answers
``make test-check-reset-x``       1.2 s    both faults fail the check
``make check-stagger``            0.1 s    pass, 25 whole phases, 59 rounds
``make test-check-stagger``       0.5 s    all five mutants fail the check
================================  =======  =======================================

The first run of the stagger check failed: the registered scan enable
followed ``test_se`` at the next clk edge whatever the slot, so a fall of
``test_se`` in shift cut the round in progress and the groups upstream of
the cut shifted once less (20 of 25 phases). The clock control now holds a
fall in shift until the top's slot has its gate enable set, so that the
change is registered at the edge that ends the round, and the check passes.
