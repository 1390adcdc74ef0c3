Top pins on the die edge
========================

The pin table (``make pin-table``) lists every pin of the routed partition
in its four placements and every pin of the top, and checks each against
the die, the tracks and the partition's abstract. On the layouts of commit
a54f2e8 it failed on 19 of the top's 624 pins. Each was an M6 pin on the
east or west edge that reached 1 nm past the die.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - west
     - ``apb_paddr[5]``, ``apb_prdata[25]``, ``apb_pwdata[10]``,
       ``apb_pwdata[21]``, ``eye_x[2]``, ``eye_x[3]``, ``eye_x[7]``,
       ``eye_y[6]``, ``eye_y[10]``
   * - east
     - ``pix_data[20]``, ``[37]``, ``[41]``, ``[73]``, ``[75]``, ``[77]``,
       ``[83]``, ``[107]``, ``[115]`` and ``pix_first``

Cause
-----

These pins are the ones that the clock tree stage moves off the power
straps. The move put the pin's centre half its width inside the die, with
the width halved by integer division. An M6 pin is 69 nm wide and is drawn
35 nm on each side of its centre, so a centre 34 nm inside left 1 nm
outside the die. The sign-off run of those layouts passed, since none of
its checks reads a pin's extent against the die.

Fix
---

The move now halves the width upwards, which puts the 19 centres 0.5 nm
further in (``305.6060`` to ``305.6050`` um on the east edge). No other pin
and no routing rule changed.

.. list-table::
   :header-rows: 1

   * - Layouts
     - Pins outside the die
     - Pin table
   * - commit a54f2e8
     - 19
     - FAIL
   * - commit c58cfa4 (``make part top``)
     - 0
     - PASS, 968 partition pins in 4 placements and 624 top pins,
       31,488 checks

``make pin-table-fails`` builds two bad layouts from the routed DEFs, one
partition half an M3 track off and one partition pin moved by one M4 track,
and the check rejects each on exactly those pins.
