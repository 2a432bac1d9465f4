Map read-back chain
===================

Global placement of the RTL at 22985dc missed the core clock by 2.75 ns::

    clock                WNS ns     TNS ns
    clk_core             -2.750    -23.168

The worst path ran from the configuration address register to the map read-back
register through a chain of about forty NAND4 and NOR3 gates::

    Startpoint: u_core.cfg_address[5]$_DFFE_PN0P_
    Endpoint: u_core.cfg_data_map[0]$_DFF_PN0_
                 10.65   data arrival time
                  7.90   data required time
                 -2.75   slack (VIOLATED)

Cause: the read-back in ``ts_map`` and ``squelch_table`` was written as a loop of
``if (address_entry == i)`` over 48 entries, which synthesis keeps as a priority
chain, behind a multiply by 12 of the address.

Fix (46d400a): the entry index is registered in the first cycle and the data
selected by a mux tree in the second; the acknowledge moves one cycle later,
within the bus's limit of eight. After it, detailed placement gave ``clk_core``
+0.176 ns with no failing endpoint (``place_areafix``).
