Mutant draws on the release 3.1 bench
=====================================

Release 3.0's draws, judged by release 2.2's bench, left 21 survivors in
tb/pending: 11 that change only when a pin's regional gate closes, 6 in
the window's age matrix and pick trees, and 4 that no port shows. The
draws of both levels ran again on the release 3.1 bench, at the default
seed (as CI runs them) and at seed 2 (outside CI), each on three cores::

    signoff run signoff/epc_pin_160.toml --only mutants -j 3 --out build/signoff/epc_pin_160.mut_final
    signoff run signoff/epc_pin_160.toml --only mutants --seed 2 -j 3 --out build/signoff/epc_pin_160.mut_final_seed2

and the same for epc_top_160. The sign-off configurations now run the
bench twice: the design's own bench, which alone counts at a release,
and an extra bench with the gate probes, which the draws count in CI.

.. list-table:: Mutants caught (bars 85% of all, 70% of control)
   :header-rows: 1

   * - Level and draw
     - Release 3.0 bench
     - Release 3.1, own bench alone
     - Release 3.1, with the gate probes
   * - epc_pin, default seed
     - 27 of 30, 16 of 20
     - 29 of 30, 16 of 20
     - 30 of 30, 19 of 20
   * - epc_pin, seed 2
     - 26 of 30, 17 of 20
     - 28 of 30, 17 of 20
     - 30 of 30, 19 of 20
   * - epc_top, default seed
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
     - 29 of 30, 20 of 20
   * - epc_top, seed 2
     - 28 of 30, 17 of 20
     - 30 of 30, 17 of 20
     - 30 of 30, 19 of 20

Each draw took 4.6 to 7.1 minutes. The first draw of epc_pin on the first
window case (2,695 cycles) kept survivor 23, a pair term of entry 14's
two-or-more tree stuck at 0, which the final case catches
(runs/window_order_1.rst). The first draw of epc_top with probes bound to
epc_pin could not run, since the draw flattens the partitions
(runs/gates_2.rst). An earlier seed-2 draw of epc_top, before that fix, showed survivor 97,
lane 0's overflow counter cleared by any write whose low address bits are
those of the counter; the config run now writes every such address and
reads the counters again, and the draw catches it.

What is left
------------

Four mutants survive both benches, each listed in tb/pending:

- t4_write_deskew and t4_read_deskew never reset (epc_pin default 110,
  seed 2 90). Each reloads 0 from the ``in_`` registers, which the core reset
  clears at a clock edge, within any reset of the minimum length.
- u_pin0.u_window.issue_fine never reset (epc_top default 24). It loads 0
  from the reset picks at the first edge of the reset.
- Lane 1's collision counter gate enable stuck open (epc_top seed 2,
  107). The count is unchanged, and only the clock power shows it, which
  make idle-ratio's bounds judge in bulk.

Twelve more are caught by the gate check alone and so survive the
design's own bench at a release: the busy-term, busy_q and hold-off
mutants, and u_tmu_reset_core_sync.second_stage never reset, with which
the capture read gate opens one cycle late after tmu_rst_n falls. They
are listed in tb/pending with the run that fails each.
