# mapping
set abc_script flow/abc_delay.script
set abc_period_ps 8695
set abc_driver sg13g2_buf_4
set abc_load_ff 6
set feed_buffer {sg13g2_buf_2 A X}

# cell counts by unit
set unit_modules {pix_fifo stream_parser channel_unit filter_bank feature_store tree_engine te_lane det_queue}
