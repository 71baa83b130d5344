Mutant survivors
================

After the RTL change of design review T1, sign-off's function checks ran
again on both levels in their own output folders (build/so/ch_fn2 and
build/so/top_fn2, RTL of 0f466a3)::

  rng_channel: lock, design, bench 16 of 16, coverage 100% and 98.6%,
               mutants 93.3% (28 of 30) and 95% (19 of 20), equiv: PASS
  rng_top:     lock, design, bench 16 of 16, coverage 99.0% and 97.8%,
               mutants 86.7% (26 of 30) and 75% (15 of 20): PASS

The survivors, 3 in the channel and 9 in the top, were each examined for a
test that would show the mutant at the ports under stimulus that the
Interface and the specification allow. None was found. Examples:

* the estimator's select gate stuck on: the selected channel is read only
  with its valid, and the value taken is the same either way;
* the mixer product and the carrier NCO's second_commit without a reset:
  clk_fast runs through reset and both load zero from reset inputs at the
  first edge;
* the register file blind to the ring reset: an access in flight is then
  completed instead of dropped, and the Interface allows both;
* the fold bank's readout refusal terms: they matter only in an overrun,
  whose record contents the documents leave open.

One check was written for the range NCO's late_ready without a reset: 24
rst_n pulses at clk_fast offsets 0 to 23 after a late epoch, then STATUS
bits 4:2 of every channel must read zero. It passed on the RTL and also on
the mutant (a clk_half edge always follows the falling rst_n and clears
late_ready), so it caught nothing and was not kept. The channel's function
checks ran again after the bench was restored, with the same figures. The
testbench is unchanged; doc/verification.rst lists each survivor's reason.
