Channel C at 420 um
===================

After the clock tree and hold repair the 340 um channel C overflowed again by
320 edges at its west mouth (run ``post_cts_route``), on the store's capture
flops, the emit stage's check items and ``rt0`` read data. The retransmit
column still had height to spare, so channel C was raised to 420 um with
nothing else changed, and the flow was run from synthesis with four threads
(commit ea5d10f with ``CHANNEL_C_HEIGHT=420``).

Tool lines::

    make route THREADS=4 FLOW_BUILD=build/ufa5 CHANNEL_C_HEIGHT=420

Global route after the tree, from the routing stage::

    Metal2   224396   95245  42.45%   0 / 0 / 0
    Metal3   435438  166107  38.15%   0 / 0 / 0
    Metal4   547765  127782  23.33%   0 / 0 / 0
    Metal5   660068  122730  18.59%   0 / 0 / 0
    Total   1867667  511864  27.41%   0 / 0 / 0
    TIMING global_route setup slow -1.698 tns -211.82  setup fast 2.223  hold slow -0.238  hold fast -0.407
    TIMING repaired     setup slow -0.105 tns   -0.67  setup fast 2.258  hold slow  0.021  hold fast  0.026

=============================== ============ ============ ============
figure                          340 um       420 um       limit
=============================== ============ ============ ============
placed setup WNS, slow          +0.09 ns     +0.06 ns     about -0.43
after the tree, setup slow      +0.016 ns    +0.010 ns    0
after the tree, hold slow/fast  +0.032/+0.031 +0.046/+0.030 0
SRAM input delay cells          249          237
hold buffers                    368          342
insertion delay (estimate)      2.634 ns     2.647 ns     2.7 ns
skew (estimate, SRAM pins in)   0.608 ns     0.731 ns     0.6 ns
global-route overflow           320 (probe)  0            0
setup / hold after GR repair    not reached  -0.105 / +0.021 ns
=============================== ============ ============ ============

The global route is within the stage's gate (0.2 ns of setup, 0.05 ns of
hold), so antenna repair and detailed routing were started from it. The skew
grew: the earliest pin is now ``fb0`` ``A_CLK`` at 1.916 ns and the latest a
register of the crossing (``cdc_read_data[11]_reg``) at 2.647 ns, so the SRAM
lead overshoots on ``fb0`` while the tree's far end is late. Insertion and
skew are placement estimates here, not extracted figures.

Detailed routing
----------------

From that database the routing stage repaired 153 antenna violations at
global route, routed in detail to 0 router violations, and took two more
antenna rounds after detailed routing (43 nets, then 2), each routed again to
0 violations::

    TIMING antennas     setup slow  -0.107 tns -0.67  setup fast 2.256  hold slow 0.007  hold fast -0.139
    [INFO DRT-0199]   Number of violations = 0.
    Antenna rounds after detailed routing: 2
    Total wire length = 3733051 um.
    Total number of vias = 406237.

The routed database was then timed in a session of its own, with parasitics
extracted by the platform's rules (``extract_parasitics``), both corners
loaded, ``func`` constraints::

    ROUTED slow setup 1.215 hold -0.791 tns 0.00
    ROUTED fast setup 3.008 hold -0.334 tns 0.00
    HOLD_VIOLATIONS_SLOW 238

Setup is met with margin at both corners once extracted. Hold is not: 238
endpoints miss at the slow corner, the worst at -0.791 ns, and the fast
corner's worst is a frame-buffer data input (``fb1.a_write_data[14]_reg`` to
``fb3.macro/A_DIN[14]``, -0.334 ns), where the SRAM's hold of 0.385 ns meets
a data arrival only 0.05 ns after its early clock. The tree stage had met
hold on placement parasitics (+0.046 and +0.030 ns), so the extracted clock
arrivals at the SRAM pins moved against the estimate. These misses are for
the hold ECO on the routed database. Fill, stream-out, the hand-off views and
the sign-off run were not reached. Sign-off timing, with one corner in each
session, has not run on this database, so the figures above are the
project's own report with both corners loaded in one session.

Correction
----------

The extracted figures above are void. ``extract_parasitics`` alone left the
timer without wire parasitics on most nets; with the extraction written to
SPEF and read back, as every project script now does, the same database
reads setup -2.575 ns and hold -0.299 ns (slow) and -0.278 ns (fast), equal
to sign-off's (run ``first_signoff``). The skew figure of 0.674 ns
"extracted" is void for the same reason: extracted and read back, the
tree's sinks span 2.158 to 3.370 ns (1.211 ns).
