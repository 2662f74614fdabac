Top power grid: M9 strap groups
===============================

The top's whole sign-off run at 06bcb6a found 8 markers of M9.W.5 (``M9.W.5 : Max. width of M9 : 2000nm``), one on each 12 um M9 strap under a bump column. ``flow/top/pdn.tcl`` now serves each bump column with a group of six parallel 2 um straps, which keep the 12 um of metal, and sign-off feeds each bump at four points along each strap of its group under the 16 um pad (768 points per rail). pdngen snaps straps to the 80 nm track grid: with six calls on a 3.0 um pitch it dropped every other strap without a message, and one call with the net listed six times (``-nets``) on a 3.04 um pitch placed all six.

================  ==================  ==================
Figure            12 um straps        six 2 um straps
================  ==================  ==================
M9.W.5 markers    8                   see *Runs*
top drop, VDD     1.575%              1.46%
top drop, VSS     1.486%              1.58%
================  ==================  ==================

Both drops are within the top's share of 1.7%. The first column is the run at 06bcb6a, the second the run of the top at f2b116f with the ECO; the netlist, the bump points and the grid all changed between them, and the rise of the VSS drop was not traced. The bump points in the sign-off configuration now come from the grid script (``make top-power-sources``): its first VDD row is at y = 28.5 um, where the old configuration had 20.5 um.
