The top's DRC in several draws (release 1.1.1)
==============================================

The sign-off's DRC of the top runs the kit's deck on a drawn sample of the
die's 10 um windows. Release 1.0.1's draw held none of the grid vias that
failed release 1.1, so one draw can miss a fault. On the layouts of commit
b72d452 (GDS content identical to the release run's), the top's DRC was run
alone, each run with its own ``--out``:

.. list-table::
   :header-rows: 1

   * - run
     - command
     - windows
     - result
     - time
   * - ``top-drc-111-seed1``
     - ``signoff run signoff/ire_top.toml -j 9 --only drc --seed 1 --out build/signoff/top_drc_seed1``
     - 358 of 1,786
     - PASS, 3 of 3 items; no marker of a judged rule, none of M4.W.3
     - 3,843 s
   * - ``top-drc-111-seed2``
     - ``... -j 7 --only drc --seed 2 --out build/signoff/top_drc_2``
     - 358 of 1,786
     - PASS, 3 of 3 items; no marker of a judged rule, none of M4.W.3
     - 5,353 s
   * - ``top-drc-111-seed3``
     - ``... -j 7 --only drc --seed 3 --out build/signoff/top_drc_3``
     - 358 of 1,786
     - PASS, 3 of 3 items; no marker of a judged rule, none of M4.W.3
     - 4,476 s
   * - ``release-top-cf94562`` (the default draw, inside the whole run)
     - ``make signoff SIGNOFF_FLAGS=--release`` (``signoff run signoff/ire_top.toml -j 8 --release``)
     - 358 of 1,786
     - PASS, 3 of 3 items; no marker of a judged rule, none of M4.W.3
     - 5,256 s
   * - ``top-drc-111-default``
     - ``... -j 7 --only drc --out build/signoff/top_drc_default``
     - 358 of 1,786
     - PASS, 3 of 3 items; no marker of a judged rule, none of M4.W.3
     - 4,744 s

Each run also noted 448,088 to 464,283 markers in the 17 rules that stock
blocks break too, which the command does not judge (the grids' via arrays
under wide straps, and rules inside the kit's cells). Release 1.1's top had
4,040 markers of M4.W.3 in its default draw.

The draws overlap. Taking each window's cut GDS file size as its
fingerprint, the four finished draws hold about 870 distinct windows of the
1,786, about half the die; the other half was checked by no draw. This is an
estimate: two windows of equal size would count once.

The default draw alone drew the same windows as the release run's (the
default draw is fixed), with the same result. Its first start was stopped a
minute in, to run the seeds first; it ran again after seed 3.
