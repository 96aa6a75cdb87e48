Runs
====

One row for each run that decided something. Setup is at SS (0.63 V, 100 C)
in the functional mode with 5% derates and 30 ps of uncertainty; hold is the
worse of SS and FF. Placement figures have ideal clocks. Each record gives the
tool's lines, the diagnosis and the fix.

==================  =================  ==========  ===========  ========  ==========  =========  =============  ==========================================
Record              Stage reached      WNS (ps)    TNS (ps)     Hold      Overflow    DRC        Cells          Decided
==================  =================  ==========  ===========  ========  ==========  =========  =============  ==========================================
lane_place_1        placement          -1.6        -6.8         n/a       n/a         n/a        n/a            the macro's delay derate had to be read
                                                                                                                from the project's SDC at every stage
lane_place_2        placement          -5.8        -34.1        n/a       n/a         n/a        13,963         outline from 56% (3 line buffers); the
                                                                                                                ingress read pointer's fanout in the RTL
lane_place_3        placement          +108.6      0            n/a       n/a         n/a        11,752         reworked lane RTL; outline to follow the
                                                                                                                netlist until freeze
lane_place_4        placement          +66.4       0            n/a       n/a         n/a        12,657         4 line buffers; outline derived by script
lane_cts_1          clock tree         +1.0        0            +9.0      n/a         n/a        n/a            LVT clock gates, macros on the register
                                                                                                                tree, delay cells for hold
lane_route_1        detailed route     -3.0 (GR)   n/a          +10.0     0           4 stuck    n/a            odd macros one M4 track below the even
lane_route_2        GDS                -14.1       -64.5        +6.7      0           0          n/a            first clean route (RCX figures)
lane_signoff_1      full sign-off      -14.1       -64.5        +6.7      0           0          n/a            slew and drop repair, macro grid
lane_eco_1          ECO                +15.5       0            +4.9      0           0          n/a            repair margins before routing; the ECO
                                                                                                                at zero margin passes a clean route
lane_signoff_2      full sign-off      +5.3        0            +5.8      0           0          16,048         macro clock buffers on M5 straps;
                                                                                                                SIGNOFF PASS, recorded
top_place_1         placement          met (see)   n/a          n/a       n/a         n/a        n/a            test controls buffered for shift
top_place_2         clock tree         -0.1        n/a          n/a       n/a         n/a        n/a            lane views need the lane's clock tree
top_place_3         global route       -104        -15,779      n/a       0           n/a        n/a            pins centred and interleaved by bit
top_place_4         global route       -142.6      -700.3       -0.4      0           n/a        21,015         far-lane scan_in paths in func
top_route_1         GDS, partial       -106.1      n/a          +0.7      0           0          n/a            registers of their own for the active
                    sign-off                                                                                    flags, denser mesh, crossings listed
top_route_2         GDS, full          -85.4       -6,720       +5.2      0           0, pass    21,885         the lane's status lookup needs RTL work;
                    sign-off                                                                                    ECO reroute off until it converges
top_place_5         global route       +20.8       0            +5.1      0           n/a        24,484         buses over the lanes on M7 (lane routed
                                       (flow)                                                                   as RING), rows and port cells in the
                                                                                                                margins, bump-pad grid
top_route_3         GDS, full          -5.3        -9.7         +1.8      0           0, pass    24,484 (GR)    RTL lookup and M7 buses closed most of
                    sign-off                                                                                    setup; ECO, clock pin, drop and views
                                                                                                                left open
top_route_4         GDS, full          +0.3        0            +1.6      0           0, pass    25,002 (GR)    ECO on (held wires); registers off the
                    sign-off                                                                                    trunk; setup, slew, clock slew and
                                                                                                                levels pass; port skew (north margin
                                                                                                                late) and the channel's drop open
make_signoff_1      both levels from   +13.7       0            +2.5      0           2 markers  25,101         lane SIGNOFF PASS; top: port skew and
                    a clean checkout                                                                            drop pass (clock stages, channel
                                                                                                                pairs); two ECO markers against held
                                                                                                                wires fail routing and DRC
make_signoff_2      release 1.0, both  +13.7       0            +2.5      0           0, pass    25,101         release 1.0: SIGNOFF PASS on both levels
                    levels from a                                                                               with --release; the ECO's check mends
                    clean checkout                                                                              the two markers against held wires
eco_ecc_count_1     release 1.1 ECO,   n/a         n/a          n/a       n/a         4 markers  n/a            cone patch proved by ABC; rows under M1
                    routed, stopped                                                                             and M2 wires blocked for new cells;
                    after 3 mends                                                                               markers against held wires mended with
                                                                                                                the nets' wires kept, too slowly so far
eco_ecc_count_2     release 1.1 ECO,   +2.1        0            +1.4      n/a         0, pass    25,822         repair on placement estimates, then
                    GDS, sign-off                                                                               three timing rounds on the extraction
                    PASS (recorded)                                                                             (global-route parasitics left held nets
                                                                                                                wireless: -168 ps); four new flops a
                                                                                                                leaf (clock-pin slew); hold buffers
                                                                                                                only where the extraction asks
eco_ecc_count_3     release 1.1 ECO,   +17.2       0            +3.3      n/a         0, pass    25,831         rounds at margins of 30 and 3 ps keep
                    GDS, sign-off                                                                               the new logic above the release's worst
                    PASS (recorded)                                                                             paths; the rounds start from a copy of
                                                                                                                the patched database
make_signoff_3      release 1.1, both  +17.2       0            +3.3      0           0, pass    25,831         release 1.1: SIGNOFF PASS with --release
                    levels and the                                                                              on the lane, the 1.0 top and the ECO'd
                    ECO from a clean                                                                            top in one make (2 h 46 min); figures
                    checkout                                                                                    equal to the recorded ones
eco_ecc_count_4     release 1.1 ECO,   -233.2 to   n/a          n/a       n/a         4 markers  n/a            dead cones removed by net name, so two
                    patch step in two  +25.2                                                                    build folders give the same patched
                    folders            (estimate)                                                               database; held clock wires keep their
                                                                                                                rule (off for 1.1 as built)
top_cts_8400_1      clock tree and     +29.0       n/a          +5.0      0           n/a        n/a            landing buffers at the crossings
                    global route       (flow)                                                                   (FSED_CLOCK_LANDING=1) for the 952 ps
                    (trial), 952 ps                                                                             grade: port skew at FF 26.1 to 21.2 ps
                                                                                                                (global route), 37.9 to 20.0 ps
                                                                                                                (placement); not routed in detail
clock_slew_1        detailed route     n/a         n/a          n/a       n/a         n/a        n/a            own clock-path slew check: release 1.0's
                    (1.0 top, tree                                                                              tree 187.5 ps at SS at a leaf input; the
                    of attempt 1)                                                                               new tree 115.8 ps, only 4 crossing wires
                                                                                                                over 60 ps
clock_slew_2        sign-off (1.0,     +12.2       0            +2.9      0           0          24,978         crossings at three times the spacing and a
                    1.2 tops)                                                                                   clock ECO on the routed top: 1.0 passes
                                                                                                                make clock-slew (54.3 ps at SS) and
                                                                                                                signoff; 1.2 after a landing above the
                                                                                                                wire-repair buffer (55.0 ps at SS)
clock_slew_3        sign-off (1.1      +19.2       0            +2.7      0           0          25,729         new leaf buffers on copies of their parent
                    ECO'd top)                                                                                  drivers: make clock-slew passes (60.0 ps at
                                                                                                                SS, no margin) and signoff
==================  =================  ==========  ===========  ========  ==========  =========  =============  ==========================================

Area of the lane's cells after routing: 2,728.7 um2 (lane_signoff_2). The
lane's die is 96.228 by 98.28 um and the top's 425.142 by 267.03 um.
