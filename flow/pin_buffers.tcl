# PARTITION PIN BUFFERS
# Every partition input is driven from beside its pin (PARTITION PIN
# DRIVERS in flow/ceroxylon/cts.tcl): the clock pin carries about 0.2 pF, a
# data pin up to 0.03 pF. The partition's views take these drivers' slews
# at its inputs (flow/view_slews.tcl).
set partition_pin_driver {clock sg13g2_buf_16 data sg13g2_buf_4}

# Every partition output drives one receiver beside its pin, which then
# drives the top's wire, so that the partition's output buffer sees a few
# femtofarads whatever the top hangs on the net.
set partition_pin_receiver sg13g2_buf_4
