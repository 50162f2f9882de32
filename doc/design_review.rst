Design review
=============

The plan was reviewed before design work by working concrete cases through
it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the block's own
hazards. Each finding below was fixed in the plan, and the specification
carries the fix. Findings 1 to 13 come from the first review and R1 to R5
from a second one; R6 was found later by the bench. E1 to E8 come from the
review of change 1.1 (the RxMER summary, an ECO on the released top), which
worked cases through the change against the released interface and
specification. M1 to M8 come from the review of change 1.2 (spare cells in
both levels and a metal-only ECO that adds ``STATUS.mer_ready``). The last
column names
the test or run that covers the case. Every bench run named here passes
bit-exactly on the RTL (``make bench``), and the scan shift and MBIST
simulations pass on the routed netlists (``make netlist-checks``).

.. list-table::
   :header-rows: 1
   :widths: 4 8 30 30 28

   * - #
     - severity
     - failing case
     - fix
     - covered by
   * - 1
     - serious
     - Gains trained on derotated data hold no ramp, so each pilot's theta
       is the whole accumulated phase. At 1 ppm sampling offset the
       band-edge phase grows 12.5 mrad a symbol, and the small-angle
       estimate fails after some tens of symbols.
     - The stored gain is turned by the ramp and written back, so theta
       measures only the per-symbol change (specification, "Tracking by
       increments").
     - Bench run ``drift`` (bit-exact against the model while the band-edge
       phase passes 2 rad) and the model's convergence run.
   * - 2
     - serious
     - Scattered pilots of symbol n processed after the pattern register
       moved on are sliced as data.
     - Every map stream applies the scattered override of the symbol it
       serves; the offset travels with the symbol.
     - Bench runs ``workload`` and ``drift`` (codes and gains of pilot bins
       against the model, offset advancing every symbol).
   * - 3
     - serious
     - A ramp that arrives while the lane still derotates the previous
       symbol turns its last bins.
     - Pending ramp register, loaded when the lane starts the symbol.
     - Bench run ``stall`` (back to back behind long ``dm_ready`` stalls,
       bit-exact).
   * - 4
     - serious
     - A lane without pilots, an early symbol start or the first symbol
       after reset leaves the fit waiting forever.
     - End-of-symbol mark to every lane; zero ramp on an invalid plan or a
       cut-short symbol, counted in ``FIT_ZERO``.
     - Bench run ``edge``.
   * - 5
     - serious
     - Root gates with their test enable on ``test_se`` let all groups
       shift together.
     - Root gates' test enable tied low; the enable carries the mode.
     - Scan shift simulation on the routed netlists, counting each group's pulses and their order (``make check-scan-shift``); RTL stagger check (``make check-stagger``).
   * - 6
     - serious
     - A drained lane's root gate stays closed for an APB gain access or
       MBIST, and the first bin after idle meets a stopped clock.
     - Wake term includes APB gain access and MBIST; the distributor waits
       one cycle after the gate opens.
     - Bench run ``idle``.
   * - 7
     - serious
     - APB access to the SRAMs needs the clk domain, and a core reset
       during it could replay the write.
     - ``apb_pready`` held until the handshake returns; core reset ends the
       access with ``pslverr``; the clk side acts only on requests raised
       after its reset.
     - Bench runs ``apb`` and ``resets``.
   * - 8
     - serious
     - pclk-domain scan flops get no shift clock.
     - Test clock mux from the top group's gated clock.
     - Scan shift simulation on the routed netlists, counting each group's pulses and their order (``make check-scan-shift``); RTL stagger check (``make check-stagger``).
   * - 9
     - minor
     - ``test_se`` changing mid-round loses or doubles a bit.
     - ``test_se`` registered; change only between whole rounds, with a
       five-cycle guard (see R2).
     - Scan shift simulation with ``test_se`` changed at each slot, on the
       routed netlists and on the RTL's clock control; the first RTL check
       failed here and led to the end-of-round rule.
   * - 10
     - minor
     - MBIST during traffic overwrites stores and map.
     - MBIST accepted only while disarmed and drained; arming blocked until
       the memories are reloaded.
     - Bench runs ``tap`` and ``idle``.
   * - 11
     - minor
     - A synchronized ``trst_n`` loses the first TCK edges.
     - TAP reset directly by ``trst_n``.
     - Bench run ``resets``.
   * - 12
     - minor
     - ``rst_n`` alone restarts the scattered phase while the stream goes
       on.
     - Core reset disarms and needs re-arming.
     - Bench run ``resets``.
   * - 13
     - minor
     - The merge learns of trailing excluded bins only from the next
       symbol.
     - Every lane emits one item per lane bin, excluded ones too, so a
       symbol completes on its own.
     - Bench run ``idle`` (single symbol followed by silence).
   * - R1
     - serious
     - After a long gap with no reset the scattered phase and the stored
       ramp are stale, and tracking silently spoils the gains.
     - A missing symbol start beyond ``gap_limit`` disarms the datapath and
       sets ``gap_lost``; re-arming supplies the offset.
     - Bench run ``gap``.
   * - R2
     - serious
     - The change between shift and capture clocks all groups together or
       lets some groups capture, and no timing run covers it.
     - Every scan enable comes from the registered ``test_se``; all root
       gates stay closed for five cycles around each change; the
       multicycle on the scan enable rests on that guard.
     - Stagger check on the RTL (no group edge inside the guard) and
       scan shift simulation on the routed netlists with ``test_se``
       changed at each slot. The ``test_se`` port itself is held by case
       analysis in each mode; the register that takes it is timed to every
       scan enable as a five-cycle multicycle.
   * - R3
     - serious
     - APB can write the SRAMs while MBIST runs or while the last symbol is
       still processed.
     - SRAM access only while disarmed, drained and MBIST idle; arming
       refused during MBIST; disarming takes effect at a symbol boundary.
     - Bench runs ``apb``, ``idle`` and ``tap``.
   * - R4
     - serious
     - A symbol cut short before its first active bin leaves a stale ramp,
       and every later symbol is turned by its predecessor's ramp.
     - Sums, ramps and marks carry a symbol number; every lane takes one
       ramp, sends one sum and emits 1,024 items per symbol.
     - Bench run ``edge``.
   * - R5
     - serious
     - An asynchronous core reset close to a clock edge can corrupt an SRAM
       word, which is then reused.
     - After a core reset ``map_loaded`` and ``gains_loaded`` are cleared
       and arming is refused until both are declared again.
     - Bench run ``resets``.
   * - R6
     - minor
     - A clk-domain APB access raised while the pclk side does not yet know
       of a core reset (up to three pclk cycles into it) reaches the clk side
       after a very short reset has ended and is performed, while the master
       sees ``pslverr``.
     - Fixed. The pclk side takes the core reset from its assertion: a
       three-stage reset synchronizer in the pclk domain clears the request
       at once and holds it low until the third pclk edge after ``rst_n``
       rises, and the handshake sees the reset through a two-stage
       synchronizer of that notice. The clk side never sees a request raised
       before its own reset ended.
     - Bench run ``apb``: 1,899 ``rst_n`` pulses of 2.1, 6.1 and 11.3 ns
       from 2.1 to 160.1 ns after the setup edge of a map write, and an
       access in the first pclk cycle after each reset. It failed 136 steps
       before the fix and passes after it.
   * - E1
     - serious
     - The accumulator's clock gate opens only on a taken beat. Beat 2,047 of
       the last symbol before disarming enters the pipeline and is never
       added or copied, a single armed symbol never sets ``valid``, and in
       steady traffic every result lags by the gap between symbols. A
       ``MER_CTRL`` write while disarmed never reaches its flop.
     - The gate opens on a taken beat or while any stage holds a beat, and
       the copy is taken with the last beat's accumulation. ``MER_CTRL`` is
       a plain register of the register block, clocked on its write.
     - Bench run ``rxmer`` (one symbol armed, then disarmed, leaves its
       result; ``MER_CTRL`` written and read back while disarmed) and the
       workload run (each result read right after its last beat, so a
       lagging result fails). Idle power check on the ECO top.
   * - E2
     - serious
     - The host writes order 12 while a QPSK symbol leaves, reads a pair with
       matching tags of QPSK sums and applies the Es of 4096-QAM: 1.25 dB
       high.
     - ``MER_BINS`` carries the selection that the result used, and the host
       accepts only a pair with the selection that it wrote.
     - Bench run ``rxmer``: the order changed while a QPSK symbol leaves
       (that pair refused, the next accepted), and the sweep of writes
       across a held ``dm_sop``, every result held to the model for the
       selection that it reports.
   * - E3
     - serious
     - A tag taken from a symbol count at the delayed copy: after a stall,
       symbol A is copied after B's ``dm_sop`` has moved the count, A and B
       both carry one tag, and a read across B's copy pairs A's sum with B's
       count.
     - The tag counts result copies, so consecutive results always differ.
     - Bench run ``rxmer``: the last beat of a symbol held after 3,000
       stalled cycles between the reads of ``MER_SUM`` and ``MER_BINS`` (tags
       differ by one, the pair read again matches), and the next ``dm_sop``
       taken in the cycle after that beat, both results with their own tags.
   * - E4
     - serious
     - About 1,300 ECO cells placed in free sites near the ``dm_`` registers
       land in the empty east channel, whose soft blockage the detailed
       placer ignores.
     - Hard blockages over both channels for the ECO placement.
     - Floorplan check on the ECO top (only link repeaters in the channels)
       and the global-route overflow of the ECO run.
   * - E5
     - serious
     - 34,359 released cells and about 1,600 for the patch leave almost
       nothing below the size check's 36,000.
     - A lean patch (bin energies registered, the result register counting
       its own copies, selections behind their own gates) and a trial
       synthesis before layout, with at least 500 cells of room. The limit
       stands.
     - Trial synthesis, 35,381 cells, 619 of room
       (``runs/eco_trial_synthesis.rst``), and the size check of the ECO
       configuration.
   * - E6
     - minor
     - Select 0 for every data code mixes orders whose Es runs from 0.25 to
       0.667, so no single Es applies.
     - Select 0 turns the measurement off, and one order is measured at a
       time.
     - Bench run ``rxmer`` (select 0 gives count and sum 0).
   * - E7
     - minor
     - The truncation ``e >>> 4`` adds about 0.6 LSB squared a bin, 0.4 dB
       low at 50 dB on 4096-QAM.
     - The specification gives the bias (0.6055 LSB squared a bin) for the
       host to subtract.
     - Model self-check of the bias against an exact sum over Gaussian noise
       and a 4096-QAM run at 50 dB (49.70 dB read, 50.06 dB with the bias
       taken off).
   * - E8
     - minor
     - No outcome is given for a ``MER_CTRL`` write that meets a taken
       ``dm_sop``.
     - It applies to the symbol after it, as the interface states.
     - Bench run ``rxmer``, the sweep of E2.
   * - M1
     - serious
     - A spare flop hung on the nearest clock leaf by distance alone can sit
       behind a fine-grain gate (the register block's counter gate), on a
       leaf that feeds clock gates (about 1 ns early), or on a leaf that
       already drives 8 sinks.
     - A spare flop joins a leaf of the level's own tree that drives flop
       clock pins only, is reached from the root through buffers only and
       has fewer than 8 sinks, or a leaf buffer of its cluster on the
       nearest tree net with room. The same room rule holds for the
       scan-enable and tie nets (7 inputs a tie cell). Each flop's leaf is in
       the spare-cell view.
     - Spare-cell view (clock net and driver of each spare flop); sign-off
       electrical and slack on the spare lane, spare top and metal top; bench
       run ``rxmer_mer_ready`` on the patched RTL, and equivalence of the
       metal top with the patched synthesis.
   * - M2
     - serious
     - Remapping the resynthesized cone of the bit 9 answer register takes
       25 to 30 spare gates over four to six clusters.
     - The patch is made at the registers: the answer register's D becomes
       the released D when no ``STATUS`` access is answered and the flag
       when one is, which equals the released D OR (read select AND flag)
       because the released bit is 0 on a ``STATUS`` read. Four gates and
       one flop of one cluster.
     - ``runs/metal_plan.rst`` (every tap proved over its whole support);
       sign-off equiv and frozen on the metal top.
   * - M3
     - serious
     - The reach cannot be met as first written: channel sites lie far from
       any spine cluster, grid points fall in the map SRAM's halo, and with
       two columns in the spine one used cluster leaves edge sites out of
       reach.
     - Reach measured over the lane's rows and the spine's rows only; grid
       points in a macro or halo move to the halo's edge; a cluster counts
       for a kind while it holds a free spare of it; three columns in the
       spine, 48 clusters. Where no free run takes a scan flop near its
       grid point, the spare flop is a plain flop with a scan multiplexer
       (specification, Spare cells); the metal plan keeps the reach of
       every kind it takes.
     - Spare-spread check on the spare lane, the spare top and the metal
       top (``make spare-lane-checks``, ``spare-top-checks``,
       ``metal-checks``; ``runs/spares.rst``, ``runs/metal.rst``).
   * - M4
     - serious
     - The host's usual order (read ``STATUS``, read the pair, then clear)
       loses a copy that lands between the ``MER_BINS`` read and the clear.
     - The interface gives the host order: clear bit 9 first, then read the
       pair.
     - Bench run ``rxmer_mer_ready``, the step with a copy between the
       ``STATUS`` read and the clear.
   * - M5
     - minor
     - With the pitch equal to the reach, removing an interior cluster need
       not fail the spread check.
     - The bad input removes an edge cluster of the spine.
     - ``make test-check-spare-spread`` (the south-west cluster removed:
       5,608 sites beyond reach).
   * - M6
     - minor
     - The register block's reset buffers carry 8 loads, and the metal
       change may add no buffer.
     - The flag's reset joins a reset net of the register block with room,
       found and proved by the plan (``net7810``, 6 loads before).
     - ``runs/metal_plan.rst`` (fanout of every tapped net); sign-off
       electrical on the metal top.
   * - M7
     - minor
     - A ``nets_rerouted`` goal taken from the plan's own count undercounts
       the neighbours that the router moves.
     - Goals allow a quarter more than the plan's nets. The metal change
       holds every other net's wires, so no neighbour moves there.
     - Sign-off goals of the spare lane, spare top and metal top, set from
       the plans in ``runs/spares.rst`` and ``runs/metal_plan.rst``.
   * - M8
     - minor
     - The requirements say that every cell serves the function; spares
       hold none.
     - Answered: the requirement is read as no padding and no logic added to
       reach a size. Spares are the block's provision for metal-only ECOs, in
       filler sites inside the frozen outlines, and every count and
       utilization lists them apart.
     - Specification, Size and Spare cells; README tables.
