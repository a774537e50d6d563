First sign-off run
==================

The routed database of run ``channel_c_420`` (netlist of commit ea5d10f) was
filled and streamed out by ``finish.tcl`` and the GDS step as they stood at
commit 18d5565, with no hold ECO, and the whole sign-off was run once on it,
both modes and every check group, to learn the real violations. The
configuration was ``signoff/ufa.toml`` of that commit with its three file
paths pointed at that build folder.

Tool lines::

    signoff run ufa.toml -j 6      (signoff 1.6d, 30 min 21 s)
    SIGNOFF FAIL ufa (not signed off): 23 passed; failed: rtl, structure, crossings, slack, clocks, electrical, record

============ ====== ==========================================================
check        result what it said
============ ====== ==========================================================
lock         pass
design       pass
size         pass   49,044 cells in the synthesized netlist
bench        pass   16 items
coverage     pass
mutants      pass   3 survivors listed
gatesim      pass   24 items, synthesized and final netlists
equiv        pass   compared with scan_en = 0, test_mode = 0
rtl          fail   75 RTL registers and 16 netlist registers without a
                    partner; 1,060 next states, 18 frame-buffer address pins
                    and ``sch_ack_ready`` not proved equal
structure    fail   16 unread inputs: ``sch_grant_start``, which the
                    specification has the block ignore
crossings    fail   1,145 crossings with no ``[[crossing]]`` entry
placement    pass
macros       pass
grid         pass
routing      pass
antenna      pass
power        pass   17.75 mW
ir           pass
drc          pass   density not checked by the command
lvs          pass   SRAMs as black boxes
corners      pass   nominal rules, slow at 1.12 and fast at 0.88 times the
                    capacitance
parasitics   pass
slack        fail   setup -2.575 ns at slow (677 endpoints, TNS -537 ns);
                    hold -0.299 ns slow, -0.278 ns fast, both on
                    ``rtdesc.macro/A_DIN[16]``
clocks       fail   port skew 0.538 ns (limit 0.5); clock-pin slew at
                    typical 576 ps (limit 150) on 119 pins
electrical   fail   103 slew and 61 capacitance misses at slow; 99 ports
                    without a buffer
sdc          pass
constrained  pass
exceptions   pass
goals        pass   burst stall 0 cycles, grant latency 10 cycles
record       error  no runs/signoff.csv yet
============ ====== ==========================================================

Diagnosis
---------

- **The project's own extraction was wrong.** ``extract_parasitics`` alone
  leaves the timer without wire parasitics on most nets: ``report_net`` gave
  0.0 pF of wire on ``_15853_`` after it, and the worst setup slack of the
  same database read +1.215 ns after it but -1.687 ns once the extraction was
  written to SPEF and read back. The figures of ``channel_c_420`` after
  detailed routing (setup +1.215 ns, hold -0.791 ns, skew 0.674 ns
  "extracted") came from that and are void. Every project script now writes
  the SPEF and reads it back (``flow/scripts/parasitics.tcl``); with the
  corner scales of sign-off it reproduces sign-off's worst slacks to the
  picosecond (setup -2.575 ns; hold -0.299 and -0.278 ns), and its total
  negative slack within 0.4% (-535.5 ns against -537.3 ns).
- **Metal5 capacitance.** A least-squares fit of 26,660 routed nets' extracted
  wire capacitance to their length on each layer gives (pF/um, nominal)
  Metal2 1.28e-4, Metal3 1.54e-4, Metal4 1.53e-4, Metal5 1.75e-4. The
  platform's estimate has Metal5 at 0.86e-4, under half, so every long
  Metal5 wire and the clock tree (Metal4 and Metal5) were estimated light.
  The fitted values now serve the tree, global routing and the ECO.
- **Detours behind the SRAMs.** The worst path (-2.575 ns) runs through
  ``_15853_``, an ``o21ai_1`` output with two loads 280 um below it: routed
  1,334 um (866 um on Metal5), 0.238 pF. Driver and loads sit on either side
  of ``rt0``, and the SRAMs block Metal1 to Metal4, so no signal crosses one
  upright and the net goes round the macro's west end. The worst clock
  slews (576 ps at typical) are on a leaf net of 0.341 pF whose four
  ``packer.u_fetch.item_entries`` flops lie on the far side of ``rt1``. The
  bands behind the macros' backs face no pin, and now get placement
  blockages.
- **Ports.** 99 ports met logic directly; the placement stage now puts a
  buffer beside every data port.
- **Crossings and unread inputs** were not yet listed; entries now stand in
  ``signoff/ufa.toml``.
- **rtl.** The netlist's registers are paired with the RTL's by name, and 75
  RTL registers have none, among them ``sch_ack_ready`` and the ``fb2``
  address register, which synthesis merges with equal ones (``mac_tready``,
  ``fb3``'s address). Every point that reads a register without a partner
  then differs. ``equiv`` (synthesized against final netlist) and ``gatesim``
  pass.
