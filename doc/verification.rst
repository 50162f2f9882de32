Verification
============

The block is verified at three levels, and each check fails on a bad input
as well as passing on the design.

* The reference model (``model/``) computes every output beat, ramp and
  gain bit for bit from the specification's arithmetic, and writes the test
  cases under ``tests/cases/``. Its own checks run with ``make model``.
* The self-checking top-level testbench (``tb/``) drives the ports from the
  specification and compares every ``dm_`` beat with the model. The
  sign-off command runs its twelve runs on the RTL, on the synthesized and
  the routed netlists, for coverage and for mutants. A lane-alone bench
  (``make bench-lane-alone``) checks the lane's ports in reset, ``lane_busy``
  after reset, map words after random gaps and its throughput at every
  ``MULTS`` from 5 to 8.
* The project's own checks cover what the sign-off command does not measure:

  - reset and stagger checks on the RTL ("Reset and stagger checks")
  - scan shift and MBIST simulations on the routed netlists ("Netlist
    checks")
  - flat timing across the hierarchy, launch separation of the shift groups,
    and hold-buffer area ("Timing checks")
  - idle power and static IR drop ("Power checks")
  - the floorplan check of utilization, keep-outs, pin sides, macro
    orientation, routing layers and chains (``scripts/check_floorplan.py``)
  - a stricter reading of the kit's antenna rules on the merged GDS of the
    spare top, stage by stage (``make check-antenna-strict``, once a release:
    ``runs/antenna_strict.rst``); its bad input is a gate whose diode is
    joined only through Metal2, which the kit's deck passes
  - the markers of a flat run of the kit's DRC on the merged top GDS (with
    its extra rules, ``make drc-extra-top`` without a passing lane run, or
    with its main rules, ``make drc-flat-top``), each placed in the kit's
    own SRAM layout (``make check-drc-extra-markers``, with
    ``DRC_EXTRA_OUT`` naming the run's folder: ``runs/drc_extra_top.rst``);
    its bad input moves one marker by 1 um

``make ci`` runs the model's checks, the RTL checks, the lane-alone bench,
the bench with coverage and mutants, the lane's flow to placement with its
equivalence proof and the early sign-off of both levels. ``make signoff``
rebuilds both levels and their spare levels, runs both whole sign-off runs,
then the project's own checks on the spare lane and the spare top.

Checks of a routed top
----------------------

``make top-checks`` (``checks.mk``) runs the project's own checks on a routed
top with its lane, each with its failure cases, into folders of their own.
``spare-top-checks`` runs them on the spare top with the spare lane, and adds
the spread of the spine's spares and the spare-cell view.

=========================  ====================================  ======================================
checks                     input                                 results
=========================  ====================================  ======================================
reset, stagger             RTL of ``design.json``                ``build/checks_top/``
scan shift, MBIST          ``build/top/final.v`` and             ``build/checks_top/``
                           ``scan_chains.txt``
flat timing, stagger       ``build/top/``                        ``build/timing_top/``
timing, hold buffers
idle power, IR drop        ``build/top/final.v`` and             ``build/power_checks_top/``
                           ``final.def``
floorplan                  ``build/top/final.def``               ``build/checks_top/floorplan_top.txt``
=========================  ====================================  ======================================

* The reset check also reads the three RxMER registers after a core reset.
* The full-load run measures 4096-QAM, the order of 2,391 of the workload's
  4,096 bins, so that the meter works as under real traffic. The meter's
  clock gates are watched in every window, and the idle run fails if one of
  them opens.
* The floorplan check reads the routed DEF and also requires that the
  channels between the lane rows hold link repeaters only: buffers,
  inverters and delay cells between an ``fft_`` or ``dm_`` port and the
  logic, besides fill, decap and antenna diodes on those nets
  (``--channel-links``). ``make test-check-floorplan-channels`` runs it on a
  small top with a gate, a clock buffer and a stray diode in its channel,
  and the check must name exactly those three.

``TOP_CHECK_LAYOUT`` points the target at another routed top, and
``TOP_CHECKS``, ``TOP_TIMING`` and ``TOP_POWER`` at other folders.
