Global route trial
==================

A scratch global route of the four-lane placement (commit c35a68f) measured
congestion ahead of the routing stage. It used the layer adjustments that the
closing notes give for IHP at size (0.65 on Metal2, 0.5 on Metal3, 0.15 on
Metal4 and Metal5) and took 32 minutes on 8 threads, most of them in 50 extra
iterations that did not remove the overflow::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  Metal2          275846        139186           50.46%             1 /  3 / 5760
  Metal3          491214        237942           48.44%             4 /  1 / 11122
  Metal4          674752        179371           26.58%             1 /  4 / 2573
  Metal5          837410        201749           24.09%             3 /  0 / 880
  Total          2279222        758248           33.27%             9 /  8 / 20335

The 17,958 congested cells of the report lie here:

.. list-table::
   :header-rows: 1

   * - Region
     - Congested cells
   * - inside the pad ring
     - 12,702
   * - over macros (Metal5 only)
     - 2,936
   * - centre slot
     - 1,756
   * - between pads and core
     - 274
   * - channel 1
     - 166
   * - channel 2
     - 124

Every congested cell in the pad ring has a capacity of 0 and a usage of 1, so
the router runs wires inside the pads. A second, short trial (5 congestion
iterations, 25 s) named the nets: the pads' core-side nets, such as
``smp_data_core[4]`` and ``tst_mode_core`` with 54 congested cells each, whose
pins lie up to 22 um inside the pads. The port nets between bond pad and pad
are special nets already and take no part. The channels themselves carry
little overflow.

Next steps for the routing stage, not yet run: make the pads' core-side pins
reachable from the gap between pads and core (pin access, or a short fixed
stub to the pad edge), route with lighter adjustments, and look at the centre
slot's top edge, where the two memories leave a 131 um gap, and at the Metal5
crossings over banks 3 and 4.
