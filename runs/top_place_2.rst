Top placement 2: clock tree against the lane's timing view
==========================================================

These runs went on from placement through the clock tree (``make top-cts``),
first with the stand-in lane and then with the lane's own views, written by
``make top-lane-views`` from the lane's placed database (stage 3, without a
clock tree).

Port budgets after the tree
---------------------------

With the stock clock tree step the repair after the tree kept the constraints
as read at placement, where the port budgets count from an ideal clock. Every
output then carried the whole insertion delay::

   1020* | ... |  -387.579 |  -156838.1 | ... | out1_active

The constraints are now read again after the tree, with ``clock_tree_built``
set, so that the budgets count from the mean clock arrival, and the repair
follows (``flow/fsed_top/cts_post.tcl``, with ``SKIP_CTS_REPAIR_TIMING``).

The lane's clock pin
--------------------

The first views of the lane were written from its placed database as it
stood. Their clock pin carried the load of every register of the lane, and
``scan_en`` that of every scan multiplexer, as the lane's Liberty showed::

   pin("clk")     capacitance : 620.3112;
   pin("scan_en") capacitance : 3702.5803;

The tree builder put the eight lane clock pins on a macro tree and balanced
the registers against it. The result was of no use::

   1230.94         network latency u_lane5/clk
           5310.73 network latency u_lane4/clk
           4079.79 skew
   Startpoint: scan_in[46] ... -2380.9   slack (VIOLATED)

Fix
---

When the lane's newest database has no clock tree, the view script now builds
a trial tree in its own session, keeps it in the top's build folder for the
other corners, and writes the views from it. The lane's own database is not
changed, and a lane database with its own tree is used as it stands.

=================================  ==============  ==============
Figure (slow view)                 placed lane     trial tree
=================================  ==============  ==============
``clk`` pin capacitance            620.3 fF        10.9 fF
lane insertion delay               none            212 to 301 ps
top register latency after CTS     about 3.8 ns    about 0.49 ns
top worst setup after CTS repair   -2,931 ps       -0.1 ps
=================================  ==============  ==============

The last row is timed with placement parasitics on the database after the
tree and its repair. ``scan_en`` keeps its 3.7 pF, which the top cannot
repair: its buffers at the lanes' pins see slews of about 3.5 ns. The lane
must build that net itself.

Not checked
-----------

The trial tree is an estimate until the lane's own tree is in its views, and
the top's tree was not yet set to deliver each lane pin early by the lane's
insertion delay. Hold was repaired at both corners with a 10 ps margin, but
shift mode was not repaired.
