Run 5: bump lattice
===================

Up to run 4 the bump lattice was centred with a 10 um edge. The die is 2.8
bump pitches tall, so one rail got three rows of bumps and the other two: 13
VDD and only 7 VSS bumps. The flow's own drop analysis, fed at the default
points rather than the bumps, read 27.8 mV on VDD and 40.6 mV on VSS.

Run 5 puts the outer bumps half a landing pad (8 um) from the die edge and
lays three M8 and M9 straps under each pad at 5.4 um. Both rails then get
three rows: 13 VDD and 10 VSS bumps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 4
     - Run 5
   * - bumps VDD / VSS
     - 13 / 7
     - 13 / 10
   * - flow's drop VDD / VSS
     - 27.8 / 40.6 mV
     - 26.0 / 24.5 mV
   * - WNS (SS)
     - +19.3 ps
     - +4.8 ps
   * - hold (FF)
     - +9.9 ps
     - +10.0 ps
   * - router violations
     - 0
     - 0

The flow's drop figures are not the sign-off figure: they use the flow's
own feed points and power estimate, not the virus activity.
