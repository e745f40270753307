Run 068: clean run of make signoff, release 1.2 at 89f9772
==========================================================

``make signoff`` ran once on a fresh clone of commit 89f9772, with an empty
build folder and the locked limits beside the clone, on a newly set up
machine of the same kind, from 13:23 to 15:06 (6,144 s). The commit holds
the ECO's mended scan guard and the floorplan and scan check's rule on
synchronizer first stages (run 067). Both sign-offs passed, every own
check passed, and the make target ended with exit code 0.

.. code-block:: text

   SIGNOFF PASS cache_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   bump sources: signoff/gather_cache_eco.toml matches the routed grid, sensor at (275.0, 125.0)
   PASS  frozen       5 of 5 items passed, 248 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS gather_cache_eco: 31 passed; not applicable: antenna, rebuilt, faults
   PASS top synchronizer first stages: 7 first stages, 7 planned, each reaching only its second stage's data and scan inputs
   27 passed, 0 failed
   exit 0 after 6144 s

The final DEFs are byte-identical to those of run 066: the bank af7e4be1,
release 1.1's top d8107f92 and the changed top cff183cf. Every figure of
both sign-offs and of the own checks is the same as in run 066, so the
README's release 1.2 figures stand for both runs. The excerpts of the two
sign-off logs are ``068_bank_signoff_excerpts.txt`` and
``068_top_signoff_excerpts.txt``.

.. list-table::
   :header-rows: 1

   * - Check
     - Run 066 (f1b4413)
     - Run 068 (89f9772)
   * - Bank and changed top sign-off
     - SIGNOFF PASS, 29 and 31 checks
     - the same
   * - Drop feed points of the changed top against its routed grid
     - pass
     - pass
   * - Hand-off views, written and read back
     - 31 of 31
     - 31 of 31
   * - Floorplan and scan check, with the pin table
     - 26 of 26
     - 27 of 27, the synchronizer rule added
   * - Scan shift through every chain
     - 18 of 18, the longest chain 2,490 flops
     - the same
   * - Four-state reset check
     - 162 pass
     - 162 pass
   * - Flat timing across both levels
     - 184 of 184, +52.9 ps setup at SS, +5.7 ps hold at FF
     - the same
   * - Targets check
     - 22 of 22
     - 22 of 22
   * - Setup at SS and hold at FF, changed top
     - +53.9 ps, +6.8 ps
     - the same
   * - Mutants, all and control; coverage
     - 28 of 30, 19 of 20; 100%, 100%
     - the same
   * - Run time
     - 5,945 s
     - 6,144 s

The mutant step again did not try its survivors for equivalence. Its proof
had not finished after 15 minutes, and its search for differences that no
output uses was killed (exit -9), as in earlier runs.

Not run: ``make signoff-1.1``. Release 1.1's layout is unchanged
(d8107f92).

CI trial: ``.ci/run`` on a fresh clone of 541be9c with an empty ``HOME``
passed 11 of 11 checks in 1,186 s. Its floorplan and scan check of the top
as placed passed the synchronizer rule.
