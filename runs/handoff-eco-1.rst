Hand-off views of eco-1
=======================

The hand-off sessions (``flow/handoff.tcl``, one for each mode and corner)
were run on eco-1's final database, and ``make -k check-handoff`` and ``make
check-handoff-cases`` on the views. The layout, route, netlist and SPEF
checks passed. With the views of the script before commit 7add298 the
timing check failed in every mode at ss, the only corner whose top was timed
with them.

Outputs gained up to 0.69 ns of setup and hold slack at the top. The model's
input arcs carry the block's derates, but its clock-to-output arcs hold the
undivided delay of the clock tree and the data path, whatever derate the
session sets (the arcs of ``net_dtx_ready`` at ss were the same with early and
late derates of 0.95 and 1.05, of 1.05 for both, of 0.95 for both and of 1.0).
At ss the flat timing launched ``net_dtx_ready`` at 11.558 ns (late) and
10.311 ns (early) from the clock pin, and the model's arcs gave 11.015 and
10.855 ns. Scaled by 1.05 and 0.95 they give 11.566 and 10.312 ns. A first
version wrote each arc twice, once with each derate, and the top then took a
late arc for hold too (a hold gain of 1.185 ns on ``reg_rdata[25]`` in
capture). The model marks its early arcs with an ``sdf_cond``, so the script
now scales those by the early derate and the others by the late one.

The asynchronous bounds (``set_max_delay -ignore_clock_latency``) were
either dropped from the hand-off SDC, where they name inner pins (the resets
in func, reported as timed flat only), or kept at 10 ns from the port, which
the model's arcs count from the clock pin. The top read ``scan_out[11]`` in
capture at ss at -4.068 ns against 5.003 ns flat, and ``scan_in[0]`` in func
at 15.885 ns against 7.064 ns. Each bounded port now has its own bound, moved
by the clock arrival at the register of its worst path.

.. list-table::
   :header-rows: 1

   * - at ss
     - before
     - after
   * - setup gain / loss, func
     - resets timed flat only
     - +0.009 / -0.155 ns
   * - setup gain / loss, shift
     - +0.693 (``afe_tx_line[2]``) / -0.159 ns
     - +0.005 / -0.159 ns
   * - setup gain / loss, capture
     - +0.593 (``net_brx_line[1]``) / -0.159 ns
     - +0.009 / -0.159 ns
   * - hold gain, shift / capture
     - +0.689 / +0.592 ns
     - +0.145 / +0.147 ns (``reg_wdata[16]``)
   * - bounded ports, top less flat
     - -9.39 to +9.02 ns
     - -0.013 to +0.005 ns

The check still fails at ss and tt on the hold of ``reg_wdata[16]`` (0.143
to 0.147 ns at ss, 0.080 to 0.083 ns at tt, 0.043 to 0.045 ns at ff). Its
pin drives 1,040 um of wire (253 fF) to ``rebuffer14509`` at x = 2,193.7 um,
and the model holds the wire as one capacitance at the pin. Every other input
but the constant ``test_mode`` drives less than 11 fF. The same port reads
0.155 to 0.159 ns less setup slack at the top. The layout was not changed
here. The before figures at tt and ff were not taken, since the old views
were overwritten.
