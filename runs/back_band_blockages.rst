Placement blockages behind the SRAMs
====================================

Run ``first_signoff`` found nets and clock leaves that go round an SRAM's
end because their cells lie on both sides of it. As a trial, the bands
behind the macros' backs (no pin faces them) got placement blockages: below
``rt1``, between ``rt0`` and ``rtdesc`` except an 80 um strip under
``rtdesc``'s pins, east of ``rtdesc``, above ``fb0`` and below ``fb3``. The
flow ran from synthesis in a folder of its own, with the fitted layer
capacitance and the port buffers of run ``fitted_rc`` and six threads::

    make route FLOW_BUILD=build/ufa6 THREADS=6      (floorplan.tcl with five dbBlockage_create bands)
    Placement blockage 1418 11 2202 445
    Placement blockage 1418 1268 2202 1502
    Placement blockage 1844 1502 2202 1701
    Placement blockage 160 1536 846 1701
    Placement blockage 160 11 846 177

=============================== ============== ==============
figure                          no blockages   blockages
                                (fitted_rc)
=============================== ============== ==============
placed setup WNS, slow          -0.072 ns      -0.268 ns
after the tree, setup slow      -0.516 ns      -0.012 ns
after the tree, hold slow/fast  -0.019/+0.017  +0.035/+0.029
global route, before repair     -3.564 ns      -2.315 ns
  TNS before repair             -1,108.9 ns    -550.2 ns
global route, after repair      -0.141 ns      -0.414 ns
  hold after repair, fast       +0.011 ns      -0.030 ns
global-route overflow           0              0
=============================== ============== ==============

With the blockages the global route before repair halved its total
negative slack, so fewer long nets are left, but repair ended 0.414 ns
short, over the stage's gate of 0.2 ns then, and detailed routing was not
started. Run ``fitted_rc`` went on to detailed routing without them, and
its sign-off timing showed why they are needed: 124 clock pins at 544 ps of
slew at typical, on leaves whose flops lie below ``rt1`` (164 of the
``packer.u_fetch.item_entries`` flops sat in that band). The blockages are
part of the floorplan from run ``second_pass`` on, with the gate at 0.5 ns
now that a routed ECO stage follows.
