bind iarb iarb_activity_report u_activity (.clk(clk));

bind iarb_regfile_64x64 iarb_regfile_activity #(.WORDS(64)) u_activity (
  .clk       (clk),
  .rst_n     (rst_n),
  .scan_en   (scan_en),
  .wen       (wen),
  .ren       (ren),
  .write_clk (write_clk),
  .read_clk  (read_clk)
);

bind iarb_regfile_128x64 iarb_regfile_activity #(.WORDS(128)) u_activity (
  .clk       (clk),
  .rst_n     (rst_n),
  .scan_en   (scan_en),
  .wen       (wen),
  .ren       (ren),
  .write_clk (write_clk),
  .read_clk  (read_clk)
);

bind iarb_tracker iarb_tracker_activity #(.DEPTH(TRACKER_DEPTH)) u_activity (
  .clk         (clk),
  .written     (written),
  .entry_hash  (entry_hash),
  .entry_write (entry_write),
  .entry_fence (entry_fence),
  .waits_on    (waits_on)
);

// a gate is enabled by its enable or its test enable
bind iarb_class_queue iarb_queue_activity #(.WIDTH(ENTRY_WIDTH)) u_activity (
  .clk    (clk),
  .load   ({g_buffer[2].u_cg.enable | g_buffer[2].u_cg.test_enable,
            g_buffer[1].u_cg.enable | g_buffer[1].u_cg.test_enable,
            g_buffer[0].u_cg.enable | g_buffer[0].u_cg.test_enable}),
  .entry0 (g_buffer[0].entry),
  .entry1 (g_buffer[1].entry),
  .entry2 (g_buffer[2].entry)
);

bind iarb_packer iarb_packer_activity u_activity (
  .clk         (clk),
  .buffer_load ({g_buffer[2].u_cg.enable | g_buffer[2].u_cg.test_enable,
                 g_buffer[1].u_cg.enable | g_buffer[1].u_cg.test_enable,
                 g_buffer[0].u_cg.enable | g_buffer[0].u_cg.test_enable}),
  .buffer0     ({g_buffer[0].data, g_buffer[0].line}),
  .buffer1     ({g_buffer[1].data, g_buffer[1].line}),
  .buffer2     ({g_buffer[2].data, g_buffer[2].line}),
  .slot_load   ({g_open[3].u_cg.enable | g_open[3].u_cg.test_enable,
                 g_open[2].u_cg.enable | g_open[2].u_cg.test_enable,
                 g_open[1].u_cg.enable | g_open[1].u_cg.test_enable,
                 g_open[0].u_cg.enable | g_open[0].u_cg.test_enable}),
  .slot0       ({g_open[0].hdr, g_open[0].write}),
  .slot1       ({g_open[1].hdr, g_open[1].write}),
  .slot2       ({g_open[2].hdr, g_open[2].write}),
  .slot3       ({g_open[3].hdr, g_open[3].write}),
  .output_load (u_cg_out.enable | u_cg_out.test_enable),
  .out         ({flit_data, flit_fmt, out_data_flit, release_line})
);

bind iarb_ingress iarb_ingress_activity u_activity (
  .clk       (clk),
  .load      ({u_cg_skid_data.enable | u_cg_skid_data.test_enable,
               u_cg_skid_hdr.enable | u_cg_skid_hdr.test_enable,
               u_cg_port_data.enable | u_cg_port_data.test_enable,
               u_cg_port_hdr.enable | u_cg_port_hdr.test_enable}),
  .port_hdr  (port_hdr),
  .port_data (port_data),
  .skid_hdr  (skid_hdr),
  .skid_data (skid_data)
);
