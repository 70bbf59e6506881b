// Error-injection patch netlist

module inject_patch (
  input        clk_core,
  input        scan_en,
  input        scan_in,
  input        scan_mode,
  input        rst_core_n,
  input        core_reset_second_n,
  input        fab_in_reset_n,
  input        request_sync_n,
  input        acknowledge_toggle_n,
  input        request_write_n,
  input  [9:0] request_offset_n,
  input        request_wdata_n,
  input        return2_valid_n,
  input        uncorrectable_event_next,
  output       uncorrectable_event_patched,
  input        read_data_next0,
  output       read_data_patched0
);

  wire core_sync_released_net;
  wire rst_core_net;
  wire core_released_net;
  wire link_reset_net;
  wire access_net;
  wire offset_9_8_nonzero_net;
  wire offset_7_6_nonzero_net;
  wire offset_5_4_nonzero_net;
  wire offset_2_1_nonzero_net;
  wire offset_9_6_zero_net;
  wire offset_5_4_2_1_zero_net;
  wire offset_other_nonzero_net;
  wire offset_3_0_differ_net;
  wire offset_0_or_9_net;
  wire access_0_or_9_n_net;
  wire core_access_0_or_9_net;
  wire id_access_n_net;
  wire offset_3_and_armed_net;
  wire armed_access_n_net;
  wire read_data0_flip_net;
  wire offset_3_and_write_net;
  wire write_inject_n_net;
  wire write_inject_net;
  wire inject_armed_n_net;
  wire armed_active_net;
  wire armed_active_n_net;
  wire return2_valid_n_west_net;
  wire return2_valid_n_middle_net;
  wire return2_valid_n_east_net;
  wire armed_kept_n_net;
  wire armed_next_net;
  wire uncorrectable_event_next_n_net;

  // Rebuild rst_core = !(scan_mode ? rst_core_n : !core_reset_second_n)
  NOR2x1_ASAP7_75t_L core_sync_released (.A(scan_mode), .B(core_reset_second_n), .Y(core_sync_released_net));
  AOI22x1_ASAP7_75t_L rst_core (.A1(scan_mode), .A2(rst_core_n), .B1(core_sync_released_net), .B2(core_sync_released_net), .Y(rst_core_net));

  // Rebuild link_reset = rst_core || fab_in_reset
  INVx2_ASAP7_75t_L core_released (.A(rst_core_net), .Y(core_released_net));
  NAND2x1_ASAP7_75t_L link_reset (.A(core_released_net), .B(fab_in_reset_n), .Y(link_reset_net));

  // Detect access = request_sync != acknowledge_toggle
  XOR2x1_ASAP7_75t_L access (.A(request_sync_n), .B(acknowledge_toggle_n), .Y(access_net));

  // Decode request_offset == 0 || request_offset == 9
  // The two offsets differ only in bits 3 and 0, so the bits other than 3 and 0 must be clear and bits 3 and 0 equal.
  NAND2x1_ASAP7_75t_L offset_9_8_nonzero (.A(request_offset_n[9]), .B(request_offset_n[8]), .Y(offset_9_8_nonzero_net));
  NAND2x1_ASAP7_75t_L offset_7_6_nonzero (.A(request_offset_n[7]), .B(request_offset_n[6]), .Y(offset_7_6_nonzero_net));
  NAND2x1_ASAP7_75t_L offset_5_4_nonzero (.A(request_offset_n[5]), .B(request_offset_n[4]), .Y(offset_5_4_nonzero_net));
  NAND2x1_ASAP7_75t_L offset_2_1_nonzero (.A(request_offset_n[2]), .B(request_offset_n[1]), .Y(offset_2_1_nonzero_net));
  NOR2x1_ASAP7_75t_L offset_9_6_zero (.A(offset_9_8_nonzero_net), .B(offset_7_6_nonzero_net), .Y(offset_9_6_zero_net));
  NOR2x1_ASAP7_75t_L offset_5_4_2_1_zero (.A(offset_5_4_nonzero_net), .B(offset_2_1_nonzero_net), .Y(offset_5_4_2_1_zero_net));
  NAND2x1_ASAP7_75t_L offset_other_nonzero (.A(offset_9_6_zero_net), .B(offset_5_4_2_1_zero_net), .Y(offset_other_nonzero_net));
  XOR2x1_ASAP7_75t_L offset_3_0_differ (.A(request_offset_n[3]), .B(request_offset_n[0]), .Y(offset_3_0_differ_net));
  NOR2x1_ASAP7_75t_L offset_0_or_9 (.A(offset_other_nonzero_net), .B(offset_3_0_differ_net), .Y(offset_0_or_9_net));

  // Qualify access && !link_reset for both offsets
  NAND2x1_ASAP7_75t_L access_0_or_9_n (.A(access_net), .B(offset_0_or_9_net), .Y(access_0_or_9_n_net));
  NOR2x1_ASAP7_75t_L core_access_0_or_9 (.A(access_0_or_9_n_net), .B(link_reset_net), .Y(core_access_0_or_9_net));

  // Flip read bit 0 for access && !link_reset && (request_offset == 0 || request_offset == 9 && inject_armed)
  NAND2x1_ASAP7_75t_L id_access_n (.A(core_access_0_or_9_net), .B(request_offset_n[3]), .Y(id_access_n_net));
  NOR2x1_ASAP7_75t_L offset_3_and_armed (.A(request_offset_n[3]), .B(inject_armed_n_net), .Y(offset_3_and_armed_net));
  NAND2x1_ASAP7_75t_L armed_access_n (.A(core_access_0_or_9_net), .B(offset_3_and_armed_net), .Y(armed_access_n_net));
  NAND2x1_ASAP7_75t_L read_data0_flip (.A(id_access_n_net), .B(armed_access_n_net), .Y(read_data0_flip_net));
  XOR2x1_ASAP7_75t_L read_data_patch0 (.A(read_data_next0), .B(read_data0_flip_net), .Y(read_data_patched0));

  // Decode write_inject = access && request_write && request_offset == 9, held off in a core reset
  NOR2x1_ASAP7_75t_L offset_3_and_write (.A(request_offset_n[3]), .B(request_write_n), .Y(offset_3_and_write_net));
  NAND2x1_ASAP7_75t_L write_inject_n (.A(core_access_0_or_9_net), .B(offset_3_and_write_net), .Y(write_inject_n_net));
  INVx2_ASAP7_75t_L write_inject (.A(write_inject_n_net), .Y(write_inject_net));

  // Repeat return2_valid_n on its run from the west band
  BUFx4_ASAP7_75t_L return2_valid_n_west (.A(return2_valid_n), .Y(return2_valid_n_west_net));
  BUFx4_ASAP7_75t_L return2_valid_n_middle (.A(return2_valid_n_west_net), .Y(return2_valid_n_middle_net));
  BUFx4_ASAP7_75t_L return2_valid_n_east (.A(return2_valid_n_middle_net), .Y(return2_valid_n_east_net));

  // Select inject_armed <= rst_core ? 0 : write_inject ? request_wdata : return2_valid ? 0 : inject_armed
  // A core reset holds write_inject_n and armed_kept_n high, which forces armed_next low whatever the write.
  NOR2x1_ASAP7_75t_L armed_active (.A(inject_armed_n_net), .B(rst_core_net), .Y(armed_active_net));
  NAND2x1_ASAP7_75t_L armed_kept_n (.A(armed_active_net), .B(return2_valid_n_east_net), .Y(armed_kept_n_net));
  AOI22x1_ASAP7_75t_L armed_next (.A1(write_inject_net), .A2(request_wdata_n), .B1(write_inject_n_net), .B2(armed_kept_n_net), .Y(armed_next_net));
  SDFHx1_ASAP7_75t_L inject_armed (.D(armed_next_net), .SE(scan_en), .SI(scan_in), .CLK(clk_core), .QN(inject_armed_n_net));

  // Merge uncorrectable_event <= !rst_core && (check_double || inject_armed && return2_valid)
  INVx2_ASAP7_75t_L armed_active_n (.A(armed_active_net), .Y(armed_active_n_net));
  INVx2_ASAP7_75t_L uncorrectable_event_next_n (.A(uncorrectable_event_next), .Y(uncorrectable_event_next_n_net));
  OAI22x1_ASAP7_75t_L uncorrectable_event_patch (.A1(uncorrectable_event_next_n_net), .A2(uncorrectable_event_next_n_net), .B1(armed_active_n_net), .B2(return2_valid_n_east_net), .Y(uncorrectable_event_patched));

endmodule
