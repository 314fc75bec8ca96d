Runs 32, 34 and 35: release 1.5 from one clean checkout
=======================================================

Release 1.5 is ECO 2 (unmapped bus offsets get ERROR), made in metal alone
on the spare cells of each grade's release 1.4 database. Runs 28 to 31
(``runs/r28_eco2.rst``) signed off each ECO configuration on release 1.4's
databases copied from run 25. These runs build and sign all four
configurations from one clean checkout, as the release asks, and then run
``--release`` on each ECO configuration. Run 33 (the hold analysis of
release 1.4, ``runs/r33_hold_analysis_1.4.rst``) was made beside run 32 and
changes nothing here.

Run 32: make signoff of the four configurations
-----------------------------------------------

A clean clone of ``1f3d1b3``, its ``build/`` linked to an empty folder, ran
``make signoff THREADS=8 SIGNOFF_FLAGS=--record``. In about two and a half
hours it built release 1.2's final database from its commit (for the
``[frozen]`` tables of release 1.4), each grade's release 1.4 layout and
views, each grade's ECO on that database (``make eco-synth eco-handoff``,
which runs the metal-only stage), the whole sign-off command on each of the
four configurations, and the project's checks on each database.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Sign-off
     - Project's checks
     - Setup SS ``func``
     - Hold FF
     - ``power_mw`` (estimate)
     - ``cell_area_um2``
   * - ``signoff/vdsp_cluster.toml`` (1.4 product)
     - SIGNOFF PASS, 29 checks
     - PASS
     - +29.4 ps
     - +3.7 ps
     - 57.618
     - 10,170
   * - ``signoff/vdsp_cluster_eco2.toml`` (1.5 product)
     - SIGNOFF PASS, 29 checks
     - PASS
     - +29.3 ps
     - +3.7 ps
     - 57.619
     - 10,170
   * - ``signoff/vdsp_cluster_900.toml`` (1.4 grade)
     - SIGNOFF PASS, 29 checks
     - PASS
     - +16.6 ps
     - +4.1 ps
     - 64.973
     - 10,244
   * - ``signoff/vdsp_cluster_900_eco2.toml`` (1.5 grade)
     - SIGNOFF PASS, 29 checks
     - PASS
     - +16.6 ps
     - +4.1 ps
     - 64.975
     - 10,244

The checks not applicable in each run were ``antenna`` (the kit has no
antenna rules), ``rebuilt``, ``levels``, ``faults`` and ``record`` (written,
not compared, under ``--record``). The project's checks were the scan shift
through the eight chains (1,465 to 1,466 flops, balance 0.07%), the
four-state reset, the target check (the spare rows with reach on the
release 1.4 databases, used and free on the ECO databases: two INVx1, one
NAND2 and six NOR2 used in each grade), the floorplan and scan check on the
final database (scan enable at most 24 loads a net), and the hold-repair
cells (3,046 of 3,400 on the product, 2,772 of 3,500 on the grade).

The layouts repeat byte for byte: the final DEFs of both grades' release
1.4 and of both ECOs have the same SHA-256 as runs 25, 28 and 29 (product
``e9986980...``, grade ``3fc61eb2...``, product ECO ``e40ecc14...``, grade
ECO ``d11526e0...``). So every figure of runs 25 to 31 and the tables in
``runs/r25_release_1.4.rst`` and ``runs/r28_eco2.rst`` hold for release 1.5,
and ``--record`` wrote ``runs/signoff.csv`` equal to the committed one: the
record needed no new commit, and release 1.5 is ``1f3d1b3`` itself.

Runs 34 and 35: --release of the ECO configurations
---------------------------------------------------

On ``1f3d1b3``:

- run 34, with run 32's build, ``signoff run signoff/vdsp_cluster_eco2.toml
  --release``: SIGNOFF PASS, 30 checks passed, the record compared (19 of 19
  items), ``frozen`` 8 of 8;
- run 35, ``signoff run -j 8 signoff/vdsp_cluster_900_eco2.toml --release``:
  SIGNOFF PASS, 30 checks passed, the record compared (19 of 19 items),
  ``frozen`` 8 of 8, goals 17 of 17. Run 32's build was no longer on the
  machine when it ran, so the clean clone of ``1f3d1b3`` built the grade
  again into an empty ``build/`` with ``make GRADE=900 THREADS=8 synth
  layout handoff-grade eco-synth eco-handoff``; the grade's release 1.4 and
  ECO final DEFs came out byte for byte those of run 32 (``3fc61eb2...``,
  ``d11526e0...``).

Not run on this commit: ``--release`` of the release 1.4 configurations,
which runs 26 and 27 passed on ``d389797`` with the same databases.

CI on release 1.5's commits
---------------------------

On a clean clone of ``998f2b5`` with an empty ``HOME``, ``.ci/run`` passed
(``make ci``: 23 passed, 0 failed; 25 steps with the package steps) in 40
minutes, beside a build of the grade's layout and run 35 on the same
machine. On a clean clone of ``0ac4073`` (documents only since ``998f2b5``),
with nothing else running, it passed the same 23 steps in 43 minutes. In the
clone of ``998f2b5`` the sign-off command found no locked copy of the limits
beside the checkout and reported the lock check not applicable. The lock
outcome of the second clone was not recorded. Run 35 compared the lock and
passed (``lock``, 2 of 2 items).
