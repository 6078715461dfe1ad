Hold class table of the flat reports, release 2.0
=================================================

The hold class table of ``hold.txt`` from release 2.0's clean build (``make flat-reports`` of
2a79c3b, run record ``flat_4``) was checked against the four session reports it is made from.
The summary was run again on those reports without the timer, before and after the change to
its parser.

The worst hold slack of each class was taken by hand from the ``hold hop`` lines of each report,
with the groups of each class as the summary assigns them. Every figure matched the summary's,
and every one is lower at FF than at SS, as expected for hold. The worst hop of a class is not
always the same at both corners:

.. code-block:: text

   func_SS.txt  hold hop lane_1 top code_data 89.6 64 64 ...
   func_FF.txt  hold hop lane_2 top code_data 24.5 64 64 ...
   func_SS.txt  hold hop top lane_2 tri_data 147.1 72 72 ...
   func_FF.txt  hold hop top lane_3 tri_valid 70.4 1 1 ...

The same figures appear in the flat timing of that build (``hold out of g_lane_2_u_lane: 24.5
ps`` and ``hold into g_lane_3_u_lane: 70.4 ps`` at FF). The table below the hold table in
``hold.txt`` gives setup slack for reference, and there FF is above SS, as it should be.

The parser itself accepted more than it should. A line it did not know was skipped, the
``worst`` line was read by position without its ``setup`` and ``hold`` labels, clock sinks of
an unknown copy were dropped, and a hop listed twice kept its last slack. A report line that is
not understood now fails the summary with its line number, and a repeated hop keeps its worse
slack. The release build's reports hold no such line, so its summary is unchanged.

Worst hold slack of each hop class, ps:

====================  =================  =================  =================  =================
class                 func SS            func FF            shift SS           shift FF
                      before, after      before, after      before, after      before, after
====================  =================  =================  =================  =================
distributor to lane   147.1, 147.1       70.4, 70.4         147.1, 147.1       70.4, 70.4
lane to packer        89.6, 89.6         24.5, 24.5         89.6, 89.6         24.5, 24.5
packer to L2 port     73.8, 73.8         26.1, 26.1         73.8, 73.8         26.1, 26.1
credits               115.4, 115.4       41.6, 41.6         115.4, 115.4       41.6, 41.6
scan                  79.6, 79.6         35.2, 35.2         79.6, 79.6         35.2, 35.2
other                 201.3, 201.3       102.1, 102.1       201.3, 201.3       102.1, 102.1
====================  =================  =================  =================  =================

``tests/test_flat_reports_summary.py`` feeds the summary four crafted sessions whose class
figures are known, a session with a hop listed twice, and eight malformed lines. The summary
before the change failed nine of its ten cases, and passes all of them after it. The timer was
not run again, and ``make ci`` was not run as a whole. Its model tests pass (138).
