boundary-nets-2: a sixth repeater on the longest chains
=======================================================

The second layout of release 2.4 (clean build of bb265e7) held every
routed chain net under 65 um, but the boundary check failed on three nets
from global placement on::

   engine boundary check: input _15605_ (u_vector_broadcast.bc_data\[118\]$_DFF_P_, 6 repeaters): 6 repeaters, at most 5
   engine boundary check: input _15586_ (u_vector_broadcast.bc_data\[99\]$_DFF_P_, 6 repeaters): 6 repeaters, at most 5
   engine boundary check: input _15587_ (u_vector_broadcast.bc_data\[100\]$_DFF_P_, 6 repeaters): 6 repeaters, at most 5
   FAIL boundary rule: 3 nets outside the rule, 0 routed chain nets over their length or off the rule's layers

The rule allows ceil(300 / 50) - 1 = 5 repeaters on a net. The flow spaces
repeaters at 45 um, 90% of the rule's 50 um, and a net with far pins in
two tiles takes ceil(length / 45) of them, so a chain longer than 225 um
gets six. The broadcast registers of column 3's data stood 239.1 um from
the centre of tiles 6 and 7, where release 2.3's longest chain was shorter.
The first layout of the release (afc6bf3) had no such net but left one
chain net at 67.0 um.

The flow now stops the count at the rule's five, which spaces the stages of
a 239.1 um chain 47.8 um apart, under the 50 um limit. A chain can need a
sixth only beyond the rule's reach of 300 um, which the rule fails anyway.

.. list-table::
   :header-rows: 1

   * - layout
     - nets outside the rule
     - routed chain nets over 65 um
     - routed taps apart
   * - afc6bf3 (first)
     - 0
     - 1 (67.0 um)
     - 11.0 ps
   * - bb265e7 (second)
     - 3 (six repeaters)
     - 0 (64.8 um)
     - 7.0 ps
   * - the count capped (engine rebuilt on the second's tile)
     - 0
     - 0 (64.2 um)
     - 5.6 ps

Read from the flow's routed stage reports. The own boundary check was run
on the second layout only; the third is judged by the release build.
