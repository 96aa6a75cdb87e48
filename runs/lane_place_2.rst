Lane placement 2: outline and placed timing
============================================

This run is the lane's reference placement after the fixes of the first run.
It was built from a clean build folder with ``make lane-checks lane-report``
(synthesis to placement repair, checks and report, 6 min 55 s with 8 threads) on the lane RTL
with three line buffers. Both placement checks pass.

Outline
-------

The outline comes from 56% starting utilization, standard cells and macros
over the core, on the netlist at the floorplan (after the tie cells and the
scan swap, before taps).

==========================================  ==============
Item                                        Value
==========================================  ==============
standard cells at synthesis                 1,922.6 um2
scan swap, 3,043 DFFHQNx1 to SDFHx1          +221.8 um2
tie cells split at the floorplan              +2.1 um2
eight macros, 8.36 x 42 um                  2,809.0 um2
total                                       4,955.5 um2
core at 56%                                 8,849 um2
core height, 348 rows                       93.96 um
core width, 1,743 sites                     94.122 um
core area                                   8,843.7 um2
utilization at the floorplan                56.03%
die, 1.08 um around the core                96.282 x 96.12 um
==========================================  ==============

The row count is 8k+4, so that the north edge of the core, and the macros
flush with it, put the macros' M4 pins on their tracks. The two macro rows
take 84 um of the height and leave a south band of 9.96 um under them. The
west and east channels are 14.05 and 14.00 um wide, the centre 31.0 um.

Cells
-----

=========================  ===========  ===========
Figure                     synthesis    placed
=========================  ===========  ===========
cells                      13,172       13,963
flip-flops                 3,043        3,043
clock gates                100          100
SLVT share                 19.9%        13.3%
=========================  ===========  ===========

The lane is about 6,800 cells short of the planned 20,000. The scan chains
hold 381 flops at most.

Timing
------

Setup at SS (0.63 V, 100 C), func mode, 5% derates, 10% on the macro, 30 ps
uncertainty, placement parasitics and ideal clocks.

=================================  ==================  ===================
Figure                             before repair       after repair
=================================  ==================  ===================
WNS                                -20.0 ps            -5.8 ps
TNS                                -600.4 ps           -34.1 ps
violating endpoints                                    16
=================================  ==================  ===================

All 16 violating endpoints are bits of ``u_bit_reader.window``, and all start
at ``u_ingress.read_ptr``, the register that selects the ingress entry for the
window refill. It drives the select of every entry bit, and its buffer tree
takes 277 ps before the first logic gate::

   62.5  v u_ingress.read_ptr$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_L)
  105.3  v place4095/Y (BUFx10_ASAP7_75t_L)        fanout 18
  200.5  v place4080/Y (BUFx10_ASAP7_75t_L)        fanout 74
  276.8  v place4079/Y (BUFx4f_ASAP7_75t_SL)       fanout 25
  946.8  ^ u_bit_reader.window[16]$_DFFE_PP_/D     slack -5.8

Selecting the 32-bit refill word in each entry before choosing the entry would
take that fanout from 512 loads to 32. The state update meets its budgets with
room. The worst path out of a macro (stage 1, to ``u_state_update``) has
+29.9 ps, and the worst path into a macro address (stage 2, from
``u_bit_reader.window``) has +52.3 ps.

Density
-------

=================  ===========  ===========  =========
Region             free um2     cells um2    density
=================  ===========  ===========  =========
west channel       1,180.2      245.8        20.8%
centre             2,736.0      1,104.5      40.4%
east channel       1,180.2      428.6        36.3%
south band         937.5        510.6        54.5%
=================  ===========  ===========  =========

The south band, where the line buffers and the read port sit next to the
pins, is the densest region at 54.5%, well under the 81% that the plan feared
for a 14 um band, because the line buffers spread into the centre. The north
end of the centre and the upper west channel stay empty. The signal pins
gather on the middle and east of the south edge, with the two 256-bit buses
kept in bit order.

Run time
--------

=========================  =========
Step                       time
=========================  =========
synthesis                  0:52
floorplan                  1:07
global placement           1:42
port and design repair     0:43
detailed placement         0:44
setup and hold repair      0:46
=========================  =========

Not checked
-----------

Timing here has ideal clocks and no hold margin for the tree. Scan shift was
not repaired by the flow, which times the functional mode only. The macro
views are typical-only, so every figure that rests on them is an estimate.
