Bench and mutation baseline
===========================

The first bench runs on the complete RTL failed six of nine runs. The
ramps matched the model, but ``dm_data`` differed by one to three LSBs from
the first active bin on: the derotator's CORDIC predated the two guard bits
that the specification had gained after the model's long run. With the
guarded CORDIC all nine runs pass bit-exactly in Verilator under sign-off
(``make bench``, commit d1b90b8)::

  FIGURE clear_cycles 2047
  symbol 0..11: last pilot to first dm_ beat 24 cycles, first to last dm_ beat 2047 cycles
  wait states of clk registers: 4 to 5
  wait states of memories: 6 to 8
  beats checked: 24576, mismatches: 0

The limits were 2,508 cycles for the clear time and 64 cycles at the ports
for the fit latency (20 inside). The 24 cycles measured there end at the
symbol's first ``dm_`` beat, an excluded bin that leaves 4 cycles after
derotation starts, so they never measured the fit. The bench now measures
to the first beat that carries a derotated active bin and holds it to
L_IN + 20 + L_OUT plus that bin's offset (doc/specification.rst, Fit
latency): 98 cycles against 99 in every workload symbol, 99 against 100 in
every drift symbol.

The idle run also found ``STATUS.drained`` held at 0 while armed, because
the map reader and the plan work ahead for the next symbol. Drained now
ignores that look-ahead while armed.

The first mutation run stopped before drawing mutants: with no mutant on,
the workload run failed on the RTL as the mutation flow reads it
(``LAST_RAMP 0xc00005e4, expected a 0x041c b 0xff67``), and differently for
each random seed. The RTL itself passed in Verilator from random starts,
and so did the synthesized netlist in the gate-level runs. Reading one
module at a time through the same front end located it in the top's
datapath: writes of the form ``vec[W*index +: W] <= value`` with a variable
index come out of Yosys as part-selects with negative offsets, which
Verilator simulates wrongly. Those writes are now cases over the index; all
nine runs pass in that form.

The next mutation run (7 minutes) caught 25 of 30 mutants over all modules
(85% needed) and passed the control group. Its survivors were not recorded.
The survivors of the later runs at both levels, with the test that now
catches each or the reason that none can, are listed in ``tb/README.rst``
(Mutant survivors).
