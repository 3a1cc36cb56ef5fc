make signoff from a clean checkout (clean_signoff)
==================================================

A clone of the repository with ``build`` linked to a folder of its own, at
commit ``98af52a`` for the partitions (previous stop) and then
``918a5ae``, ran ``make NUM_CORES=6 -j3 signoff``. The partitions' stages
were up to date from the previous stop's build there. A first start
without ``NUM_CORES=6`` on make's command line found their synthesis keys
different (the keys include the command line's settings) and was stopped;
the synthesis keys it had dropped came out equal on the next start, and
nothing after synthesis ran again. The top went on from its clock tree
(its global route had been cut off by the previous stop).

What ran
--------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - top global route (``ratline-grt``)
     - 5,032 s
   * - top detailed route (``ratline-route``)
     - 3,768 s, 15.5 GB peak; 4,823, 246, 57, 0 violations, as in
       ratline_route8
   * - lane and front end sign-off, side by side
     - see below
   * - top final stage, first try
     - failed: under ``make -j3`` the jobserver reached the flow's own
       make, which ran ``do-5_3_fillcell`` and ``do-5_route`` side by side,
       and ``do-5_route`` copied ``5_3_fillcell.odb`` before it was written
       (``cp: cannot stat``)
   * - fix (commit ``d1aa992``)
     - ``scripts/stage.sh`` runs every stage command with one job, keeping
       the command line's settings
   * - ``make NUM_CORES=6 ratline-signoff`` at ``d1aa992``
     - the partitions' abstracts ran again (their script changed, their
       LEF and Liberty came out byte-identical), the top's stages up to
       its route stayed up to date, final stage 258 s, GDS 27 s, sign-off
       whole
   * - ``make NUM_CORES=6 own-checks`` at ``d1aa992``
     - see below

The top's netlist equals ratline_route8's, and its SPEF does too but for
the date line; the databases and GDS files differ in bytes (not examined
further). So the clean checkout's top is ratline_route8.

Sign-off verdicts (excerpt ``signoff_excerpt.txt``)
---------------------------------------------------

- Lane: SIGNOFF FAIL, 22 checks pass; open: size, slack, clocks,
  electrical, all on their pending rows with the figures of lane_route2
  (setup -64.7 ps, hold -8.8 ps at FF, 79 clock pins over 60 ps, 30 data
  pins over 0.32 ns); failed: mutants, which could not start its bench:
  ``prlimit: failed to execute .../mutants/bench0/...sh: Text file busy``.
  The same check alone (``signoff run signoff/lane.toml --only mutants
  -j 3`` with its own ``--out``) passed 2 of 2 in 348 s. The file is
  signoff's own bench script, so the failure is the command's (pending
  row ``lane:mutants``, reason ``tool:``).
- Front end: SIGNOFF OPEN, 23 checks pass; open: slack (hold -7.1 ps at
  SS, -4.8 ps at FF), clocks (one pin at 93.4 ps), electrical (one pin at
  0.3203 ns), as frontend_route4.
- Top: SIGNOFF OPEN, 23 checks pass (drc in 4,314 s, lvs in 2,759 s);
  open: setup -117.0 ps at SS in func (20 of 7,531 endpoints, TNS
  -0.65 ns, worst ``u_merge.llr_ready[3]`` to the lane 3 clock gate's
  enable); hold -23.0 ps at SS, -22.4 ps at TT, -34.3 ps at FF (443
  endpoints); port register skew 58.1 ps at SS on 53 of 334 registers
  (limit 46.25 ps); slew over 0.32 ns on 468 pins at SS and 8 outputs over
  their capacitance limit; IR drop 2.14% on VDD and 2.04% on VSS against
  2%; levels (the lane's run FAIL, the front end's OPEN). The lock check
  had nothing to compare in the clone (N/A), which stands outside the
  project's folder.

Layout picture: ``ratline_final.png`` (the routed top with signal and
clock nets; the picture script now shows nets, which the pictures of
ratline_route5 and ratline_route7 left out).

Own checks (``make own-checks``)
--------------------------------

- ``make targets``: passes, every miss on its pending row (lane
  utilisation 56.0%, channels 12.69 um between the lane columns, 562,696
  placed instances, the top's IR drop 2.138% / 2.043% against its 2%
  share); SLVT 3.5% at the top (529 of 15,178 cells) and 13.0% over all
  levels.
- ``make scan-shift``: PASS at every level; the top's chains ran through
  the front end and the four lanes, 8,576 cycles, simulated in 1,841 s
  with 0 errors.
- Four-state check: PASS.
- Flat timing (``scripts/flat_timing.sh``): FAIL, so ``make own-checks``
  (and with it ``make signoff``) ends with an error. Its summary equals,
  line for line, that of the same script run beside it on the same build
  (``flat_timing_summary.txt``): flat
  -313.0 ps setup at SS in func (TNS -104.0 ns; worst
  ``u_lane3/u_setup.vector[120]/D``, then ``u_merge.g_lane[3].u_gate.u_icg/ENA``
  at -200.2 ps) and hold -69.9 ps at SS and -71.9 ps at FF (worst
  ``u_frontend/u_input.pin_data[36]/D``), against -116.9 ps, -23.0 ps and
  -34.3 ps on the partitions' views. Shift mode: hold -21.3 ps at SS and
  -51.2 ps at FF flat. The script fails on these, as it should. On
  ratline_route7 flat timing read -240.8 ps setup and -64.0 ps hold at FF.
