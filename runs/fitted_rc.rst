Fitted layer capacitance and port buffers
=========================================

The first pass rebuilt from placement (commit 5ba15de's scripts, with the
netlist of commit 18d5565): layer capacitance fitted to sign-off's
extraction (``flow/scripts/parasitics.tcl``), a buffer beside every data
port (254), and the tree built with the fitted clock-wire estimate. Eight
threads::

    make route THREADS=8

=============================== ===================================
figure                          value
=============================== ===================================
placed setup WNS, slow          -0.072 ns
register latency before trim    2.143 to 3.105 ns (mean 2.703)
register latency after trim     1.956 to 2.491 ns (mean 2.342)
SRAM input delay cells          233
after the tree, setup slow      -0.516 ns (TNS -1.17 ns)
after the tree, hold slow/fast  -0.019 / +0.017 ns
global route, before repair     -3.564 ns, TNS -1,108.9 ns
global route, after repair      -0.141 ns; hold +0.034 / +0.011 ns
global-route overflow           0
router violations               0 after two antenna rounds
wire length                     3,758,907 um, 408,110 vias
=============================== ===================================

The fitted clock-wire capacitance raised the tree's estimated latency by
about 0.28 ns before trimming (run ``channel_c_420``: mean 2.425 ns).

Sign-off on this database (``signoff run -j 6``, stopped by hand after 26 of
its checks, once the first failures below were read) gave:

- ``equiv`` and ``structure`` failed on 84 loops through the output ports:
  the output buffers took the port to a new net but left the inner net with
  the port's name, which the written Verilog reads as the port itself. The
  inner net is now renamed.
- setup -0.416 ns at slow (72 endpoints, TNS -9.39 ns), on
  ``packer.u_fetch.item_read_pointer[3]_reg`` to ``packer.u_emit``; hold
  -0.065 ns at fast (26 endpoints) from ``sch_grant_count[7]``.
- clock-pin slew at typical 544 ps on 124 pins, all on leaves reaching
  flops in the band below ``rt1`` (run ``back_band_blockages``).
- capacitance 500 fF on ``fb1.a_write_data[16]_reg/Q``: synthesis had merged
  the two banks' equal write-data registers, so one flop drove ``fb1`` and
  ``fb3``, 440 um apart.

The routed ECO stage, tried on this database, mended setup to -0.036 ns and
hold to +0.053 / +0.050 ns on its own estimate before routing again, but its
detailed route over the existing wires started at 582,891 violations
(17,380 from bare guides in the routing stage) and was stopped; it now
removes every signal wire and routes the block again from its guides.
