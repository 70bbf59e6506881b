// Reset crossing bench of the register block

`timescale 1ps/1ps

module reset_crossing_tb;

  localparam int CorePeriod = 1000;
  localparam int FabPeriod = 2000;
  localparam int Skew = 30;
  localparam int ResetLength = 24000;
  localparam int MaxWait = 16;
  localparam int RecoveryCycles = 30;
  localparam int FabEdges = 11;
  localparam int FirstCoreEdge = -4;
  localparam int LastCoreEdge = 16;
  localparam int FabricRegisters = 11;
  localparam int CoreRegisters = 10;
  localparam int ResetEdges = ResetLength / FabPeriod;
  localparam int FirstAddressEdge = -8;
  localparam int LastAddressEdge = ResetEdges + 3;
  localparam int FirstApplyStep = -5;
  localparam int LastApplyStep = 1;

  localparam logic [11:0] IdAddress = 12'h000;
  localparam logic [11:0] ControlAddress = 12'h004;
  localparam logic [11:0] StatusAddress = 12'h008;
  localparam logic [11:0] CorrectedAddress = 12'h00C;
  localparam logic [11:0] UncorrectableAddress = 12'h010;
  localparam logic [11:0] OverflowsAddress = 12'h014;
  localparam logic [11:0] ProtocolAddress = 12'h018;

  // Ports of every version of the block
  logic        clk_fab = 1'b0;
  logic        rst_fab;
  logic        rst_fab_n = 1'b0;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        clk_core = 1'b0;
  logic        rst_core;
  logic        rst_core_n = 1'b0;
  logic        scan_mode = 1'b0;
  logic        scrub;
  logic [31:0] return_addr = '0;
  logic [7:0]  return_tag = '0;
  logic [1:0]  return_requester = '0;
  logic        return_valid = 1'b0;
  logic        inject_armed;
  logic [6:0]  cam_in_use = 7'd41;
  logic [6:0]  queue_words = 7'd72;
  logic [5:0]  credits = 6'd37;
  logic        bytag_pending = 1'b1;
  logic        corrected_event = 1'b0;
  logic        uncorrectable_event = 1'b0;
  logic        overflow_event = 1'b0;
  logic        protocol_event = 1'b0;

  // Synchronize each domain's own reset as the block's top does
  logic core_rst_n;
  logic fab_rst_n;

  reset_sync u_core_reset (
    .clk      (clk_core),
    .rst_n_in (rst_core_n),
    .scan_mode(scan_mode),
    .rst_n_out(core_rst_n)
  );

  reset_sync u_fab_reset (
    .clk      (clk_fab),
    .rst_n_in (rst_fab_n),
    .scan_mode(scan_mode),
    .rst_n_out(fab_rst_n)
  );

  assign rst_core = !core_rst_n;
  assign rst_fab = !fab_rst_n;
  assign ahb_hready = ahb_hreadyout;

  ahb_regs dut (.*);

  // Shadow instance
  // It shares every input except the reset pins, which fall on the other side of the chosen edge, and drives outputs of
  // its own. A register copied from it into the dut takes the assertion one edge earlier or later than the others.
  if (1) begin : shadow_side
    logic        rst_core_n = 1'b0;
    logic        rst_fab_n = 1'b0;
    logic        rst_core;
    logic        rst_fab;
    logic        core_rst_n;
    logic        fab_rst_n;
    logic [31:0] ahb_hrdata;
    logic        ahb_hreadyout;
    logic        ahb_hresp;
    logic        scrub;
    logic        inject_armed;

    reset_sync u_core_reset (
      .clk      (clk_core),
      .rst_n_in (rst_core_n),
      .scan_mode(scan_mode),
      .rst_n_out(core_rst_n)
    );

    reset_sync u_fab_reset (
      .clk      (clk_fab),
      .rst_n_in (rst_fab_n),
      .scan_mode(scan_mode),
      .rst_n_out(fab_rst_n)
    );

    assign rst_core = !core_rst_n;
    assign rst_fab = !fab_rst_n;

    ahb_regs shadow (.*);
  end

  // Clocks
  // clk_core rises at 500 ps modulo 1 ns, and clk_fab at 500 ps plus the phase. A low phase of clk_fab is stretched
  // while both instances are in reset to set that phase.
  int phase;
  int fab_stretch = 0;

  initial begin
    forever #(CorePeriod / 2) clk_core = !clk_core;
  end

  initial begin
    forever begin
      #(FabPeriod / 2) clk_fab = 1'b1;
      #(FabPeriod / 2) clk_fab = 1'b0;
      if (fab_stretch > 0) begin
        #(fab_stretch);
        fab_stretch = 0;
      end
    end
  end

  // Results
  int checks = 0;
  int failures = 0;
  string scenario;
  logic [31:0] id_value;

  function automatic void check(bit ok, string what);
    checks++;
    if (!ok) begin
      failures++;
      $error("reset crossing: FAIL %s: %s", scenario, what);
    end
  endfunction

  // Time as a signed number, for arithmetic with negative terms
  function automatic longint now();
    return longint'($time);
  endfunction

  function automatic string register_name(logic [11:0] address);
    case (address)
      IdAddress:            return "ID";
      ControlAddress:       return "CONTROL";
      StatusAddress:        return "STATUS";
      CorrectedAddress:     return "CORRECTED";
      UncorrectableAddress: return "UNCORRECTABLE";
      OverflowsAddress:     return "OVERFLOWS";
      ProtocolAddress:      return "PROTOCOL";
      default:              return $sformatf("0x%03h", address);
    endcase
  endfunction

  // Master transfers
  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
    bit          must_okay;
    bit          marked;
  } transfer_t;

  transfer_t pending[$];
  transfer_t address_phase;
  transfer_t data_phase;
  bit        address_driven = 1'b0;
  bit        address_taken = 1'b0;
  bit        data_active = 1'b0;
  bit        error_cycle;
  string     shape_fault;
  int        wait_cycles;
  longint    data_phase_edge;
  bit        stalled = 1'b0;
  int        completed = 0;
  bit        stream_on = 1'b0;
  bit        stream_id;
  bit        stream_first;
  bit        stream_mark;
  bit        mark_seen;
  longint    mark_edge;
  longint    last_id_edge;

  function automatic string transfer_name(transfer_t transfer);
    if (transfer.write) begin
      return $sformatf("write of 0x%08h to %s", transfer.data, register_name(transfer.address));
    end
    return $sformatf("read of %s", register_name(transfer.address));
  endfunction

  // Read CONTROL and ID by turns, so that stale read data shows
  function automatic transfer_t next_stream_read();
    transfer_t transfer;
    transfer.write = 1'b0;
    transfer.address = stream_id ? IdAddress : ControlAddress;
    transfer.data = stream_id ? id_value : 32'h0000_0001;
    transfer.must_okay = stream_first;
    transfer.marked = stream_id && stream_mark;
    if (transfer.marked) begin
      stream_mark = 1'b0;
    end
    stream_first = 1'b0;
    stream_id = !stream_id;
    return transfer;
  endfunction

  task automatic drive_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
  endtask

  // Follow the data phase up to the next edge
  task automatic watch_data_phase();
    if (!ahb_hreadyout) begin
      if (ahb_hresp) begin
        if (error_cycle) begin
          shape_fault = "the first ERROR cycle lasted more than one cycle";
        end
        error_cycle = 1'b1;
      end else if (error_cycle) begin
        shape_fault = "ahb_hresp fell inside the ERROR response";
      end
      wait_cycles++;
      if (wait_cycles > MaxWait) begin
        check(1'b0, $sformatf("%s did not end in %0d clk_fab cycles", transfer_name(data_phase), MaxWait));
        data_active = 1'b0;
        address_driven = 1'b0;
        stalled = 1'b1;
        pending.delete();
      end
      return;
    end

    completed++;
    data_active = 1'b0;
    if (ahb_hresp) begin
      if (!error_cycle) begin
        shape_fault = "ERROR in one cycle";
      end
      if (data_phase.must_okay) begin
        shape_fault = "ERROR while neither reset was near";
      end
      check(shape_fault == "", $sformatf("%s: %s", transfer_name(data_phase), shape_fault));
      return;
    end
    if (error_cycle) begin
      shape_fault = "ahb_hresp fell before the second ERROR cycle";
    end
    check(shape_fault == "", $sformatf("%s: %s", transfer_name(data_phase), shape_fault));
    if (!data_phase.write) begin
      check(ahb_hrdata === data_phase.data,
            $sformatf("%s ended OKAY with 0x%08h, expected 0x%08h", transfer_name(data_phase), ahb_hrdata,
                      data_phase.data));
      if (data_phase.address == IdAddress && ahb_hrdata === id_value) begin
        last_id_edge = data_phase_edge;
      end
    end
  endtask

  // Drive the bus as an AHB-Lite master
  // Each step runs between two clk_fab edges. It drives the cycle after the edge just passed, then reads the slave's
  // outputs, which hold until the next edge, to see which data phase that edge ends and which address phase it takes.
  always @(negedge clk_fab) begin
    if (rst_fab) begin
      pending.delete();
      address_driven = 1'b0;
      address_taken = 1'b0;
      data_active = 1'b0;
      drive_idle();
    end else begin
      // Drive the write data and the next address phase
      if (address_taken) begin
        ahb_hwdata = data_phase.write ? data_phase.data : 32'h0;
        address_driven = 1'b0;
        address_taken = 1'b0;
      end
      if (!address_driven && !stalled) begin
        if (pending.size() == 0 && stream_on) begin
          pending.push_back(next_stream_read());
        end
        if (pending.size() != 0) begin
          address_phase = pending.pop_front();
          address_driven = 1'b1;
        end
      end
      if (address_driven) begin
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b10;
        ahb_haddr = address_phase.address;
        ahb_hwrite = address_phase.write;
        ahb_hsize = 3'b010;
      end else begin
        drive_idle();
      end

      // See what the next edge ends and takes
      if (data_active) begin
        watch_data_phase();
      end
      if (address_driven && ahb_hreadyout) begin
        data_phase = address_phase;
        data_phase_edge = now() + FabPeriod / 2;
        data_active = 1'b1;
        address_taken = 1'b1;
        wait_cycles = 0;
        error_cycle = 1'b0;
        shape_fault = "";
        if (address_phase.marked) begin
          mark_edge = data_phase_edge;
          mark_seen = 1'b1;
        end
      end
    end
  end

  task automatic push(bit write, logic [11:0] address, logic [31:0] data, bit marked = 1'b0);
    transfer_t transfer;
    transfer.write = write;
    transfer.address = address;
    transfer.data = data;
    transfer.must_okay = 1'b1;
    transfer.marked = marked;
    pending.push_back(transfer);
  endtask

  task automatic wait_idle(int cycles, output bit idle);
    idle = 1'b0;
    for (int cycle = 0; cycle < cycles && !idle; cycle++) begin
      @(posedge clk_fab);
      idle = pending.size() == 0 && !address_driven && !address_taken && !data_active;
    end
  endtask

  // Watch the scrub output while a fabric reset runs
  bit watch_scrub = 1'b0;
  bit scrub_low;

  always @(posedge clk_core) begin
    if (watch_scrub && scrub !== 1'b1) begin
      scrub_low = 1'b1;
    end
  end

  // Pulse the event inputs, each for the given number of clk_core cycles
  task automatic count_events(int corrected, int uncorrectable, int overflows, int protocol);
    for (int cycle = 0; cycle < 8; cycle++) begin
      @(negedge clk_core);
      corrected_event = cycle < corrected;
      uncorrectable_event = cycle < uncorrectable;
      overflow_event = cycle < overflows;
      protocol_event = cycle < protocol;
    end
    @(negedge clk_core);
    corrected_event = 1'b0;
    uncorrectable_event = 1'b0;
    overflow_event = 1'b0;
    protocol_event = 1'b0;
  endtask

  // First time at or after a given one that is clear of both clocks' edges
  function automatic longint quiet_after(longint start);
    longint offset;
    offset = (500 + phase / 2 - start % 1000 + 1000) % 1000;
    return start + offset;
  endfunction

  // First clk_core rising edge at or after a given time
  function automatic longint core_edge_after(longint start);
    return start + (500 - start % 1000 + 1000) % 1000;
  endfunction

  // Reset both instances together, and bring clk_fab to the phase
  task automatic fresh_start();
    bit idle;
    stream_on = 1'b0;
    #(quiet_after(now()) - now());
    rst_core_n = 1'b0;
    rst_fab_n = 1'b0;
    shadow_side.rst_core_n = 1'b0;
    shadow_side.rst_fab_n = 1'b0;
    @(negedge clk_fab);
    fab_stretch = int'(((phase - (now() + 2500) % 1000) % 1000 + 1000) % 1000);
    #(ResetLength);
    #(quiet_after(now()) - now());
    rst_core_n = 1'b1;
    rst_fab_n = 1'b1;
    shadow_side.rst_core_n = 1'b1;
    shadow_side.rst_fab_n = 1'b1;
    stalled = 1'b0;

    // Start after both ends have seen both resets end
    repeat (4) @(posedge clk_fab);
    if ((now() - 500) % 1000 != phase) begin
      $fatal(1, "reset crossing: clk_fab rises at %0t, not at phase %0d ps", $time, phase);
    end
  endtask

  // Copy one register from the shadow into the dut
  task automatic copy_fabric_register(int index);
    case (index)
      1:  force dut.bus_state = type(dut.bus_state)'(shadow_side.shadow.bus_state);
      2:  force dut.ahb_hreadyout = shadow_side.shadow.ahb_hreadyout;
      3:  force dut.ahb_hresp = shadow_side.shadow.ahb_hresp;
      4:  force dut.ahb_hrdata = shadow_side.shadow.ahb_hrdata;
      5:  force dut.request_toggle = shadow_side.shadow.request_toggle;
      6:  force dut.request_offset = shadow_side.shadow.request_offset;
      7:  force dut.request_write = shadow_side.shadow.request_write;
      8:  force dut.request_wdata = shadow_side.shadow.request_wdata;
      9:  force dut.u_acknowledge_sync.first = shadow_side.shadow.u_acknowledge_sync.first;
      10: force dut.u_acknowledge_sync.q = shadow_side.shadow.u_acknowledge_sync.q;
      11: force dut.core_reset_seen = shadow_side.shadow.core_reset_seen;
      default: ;
    endcase
    #1;
    case (index)
      1:  release dut.bus_state;
      2:  release dut.ahb_hreadyout;
      3:  release dut.ahb_hresp;
      4:  release dut.ahb_hrdata;
      5:  release dut.request_toggle;
      6:  release dut.request_offset;
      7:  release dut.request_write;
      8:  release dut.request_wdata;
      9:  release dut.u_acknowledge_sync.first;
      10: release dut.u_acknowledge_sync.q;
      11: release dut.core_reset_seen;
      default: ;
    endcase
  endtask

  task automatic copy_core_register(int index);
    case (index)
      1:  force dut.u_control.u_request_sync.first = shadow_side.shadow.u_control.u_request_sync.first;
      2:  force dut.u_control.u_request_sync.q = shadow_side.shadow.u_control.u_request_sync.q;
      3:  force dut.u_control.acknowledge_toggle = shadow_side.shadow.u_control.acknowledge_toggle;
      4:  force dut.u_control.read_data = shadow_side.shadow.u_control.read_data;
      5:  force dut.u_control.scrub = shadow_side.shadow.u_control.scrub;
      6:  force dut.u_control.u_corrected.count = shadow_side.shadow.u_control.u_corrected.count;
      7:  force dut.u_control.u_uncorrectable.count = shadow_side.shadow.u_control.u_uncorrectable.count;
      8:  force dut.u_control.u_overflows.count = shadow_side.shadow.u_control.u_overflows.count;
      9:  force dut.u_control.u_protocol.count = shadow_side.shadow.u_control.u_protocol.count;
      10: force dut.u_control.fab_in_reset = shadow_side.shadow.u_control.fab_in_reset;
      default: ;
    endcase
    #1;
    case (index)
      1:  release dut.u_control.u_request_sync.first;
      2:  release dut.u_control.u_request_sync.q;
      3:  release dut.u_control.acknowledge_toggle;
      4:  release dut.u_control.read_data;
      5:  release dut.u_control.scrub;
      6:  release dut.u_control.u_corrected.count;
      7:  release dut.u_control.u_uncorrectable.count;
      8:  release dut.u_control.u_overflows.count;
      9:  release dut.u_control.u_protocol.count;
      10: release dut.u_control.fab_in_reset;
      default: ;
    endcase
  endtask

  function automatic string fabric_register_name(int index);
    case (index)
      1:  return "bus_state";
      2:  return "ahb_hreadyout";
      3:  return "ahb_hresp";
      4:  return "ahb_hrdata";
      5:  return "request_toggle";
      6:  return "request_offset";
      7:  return "request_write";
      8:  return "request_wdata";
      9:  return "u_acknowledge_sync.first";
      10: return "u_acknowledge_sync.q";
      11: return "core_reset_seen";
      default: return "no register";
    endcase
  endfunction

  function automatic string core_register_name(int index);
    case (index)
      1:  return "u_control.u_request_sync.first";
      2:  return "u_control.u_request_sync.q";
      3:  return "u_control.acknowledge_toggle";
      4:  return "u_control.read_data";
      5:  return "u_control.scrub";
      6:  return "u_control.u_corrected.count";
      7:  return "u_control.u_uncorrectable.count";
      8:  return "u_control.u_overflows.count";
      9:  return "u_control.u_protocol.count";
      10: return "u_control.fab_in_reset";
      default: return "no register";
    endcase
  endfunction

  // Assert one reset pin on both sides of an edge, and copy the register right after the edge
  // The dut's pin falls first when dut_early is set, so the copied register alone takes the assertion one edge late;
  // otherwise it alone takes the assertion one edge early.
  task automatic skewed_assertion(bit fabric_pin, longint edge_time, int index, bit dut_early);
    #(edge_time - Skew - now());
    if (fabric_pin) begin
      if (dut_early) rst_fab_n = 1'b0;
      else shadow_side.rst_fab_n = 1'b0;
    end else begin
      if (dut_early) rst_core_n = 1'b0;
      else shadow_side.rst_core_n = 1'b0;
    end

    #(edge_time + 1 - now());
    if (fabric_pin) begin
      copy_core_register(index);
    end else begin
      copy_fabric_register(index);
    end

    #(edge_time + Skew - now());
    if (fabric_pin) begin
      if (dut_early) shadow_side.rst_fab_n = 1'b0;
      else rst_fab_n = 1'b0;
    end else begin
      if (dut_early) shadow_side.rst_core_n = 1'b0;
      else rst_core_n = 1'b0;
    end
  endtask

  // Core reset alone while reads of CONTROL and ID run back to back
  task automatic core_reset_case(int index, bit dut_early, int step);
    longint edge_time;
    longint rise_time;
    bit recovered;
    bit idle;

    fresh_start();
    scenario = $sformatf("phase %0d ps, rst_core_n alone at clk_fab edge A+%0d of a read of ID, copy %s, dut %s",
                         phase, step, fabric_register_name(index), dut_early ? "early" : "late");
    mark_seen = 1'b0;
    last_id_edge = 0;
    stream_id = 1'b0;
    stream_first = 1'b1;
    stream_mark = 1'b1;
    stream_on = 1'b1;
    wait (mark_seen);

    edge_time = mark_edge + step * FabPeriod;
    skewed_assertion(1'b0, edge_time, index, dut_early);
    rise_time = quiet_after(edge_time + Skew + ResetLength);
    #(rise_time - now());
    rst_core_n = 1'b1;
    shadow_side.rst_core_n = 1'b1;

    // Look for a read of ID taken after the rise that ends OKAY with the ID
    recovered = 1'b0;
    for (int cycle = 0; cycle < RecoveryCycles && !recovered; cycle++) begin
      @(posedge clk_fab);
      recovered = last_id_edge > rise_time;
    end
    check(recovered, $sformatf("no read of ID ended OKAY in %0d clk_fab cycles after rst_core_n rose", RecoveryCycles));
    stream_on = 1'b0;
    wait_idle(MaxWait + 4, idle);
  endtask

  // Fabric reset alone while a write of 1 to CONTROL crosses, after a write to CORRECTED and counted events
  task automatic fabric_reset_case(int index, bit dut_early, int step);
    longint address_edge;
    longint edge_time;
    longint rise_time;
    int completed_before;
    bit idle;

    fresh_start();
    scenario = $sformatf("phase %0d ps, rst_fab_n alone at clk_core edge C%s%0d of a write to CONTROL, copy %s, dut %s",
                         phase, step < 0 ? "-" : "+", step < 0 ? -step : step, core_register_name(index),
                         dut_early ? "early" : "late");

    // Clear CORRECTED with bit 0 low, so that the held write data is 0
    push(1'b1, CorrectedAddress, 32'h0000_FFFE);
    wait_idle(MaxWait + 4, idle);
    check(idle && !stalled, "the write to CORRECTED did not end");
    count_events(5, 3, 2, 4);
    repeat (2) @(posedge clk_core);

    // Start the write to CONTROL three clk_fab edges from here, so that the reset can land before its address phase
    // Before that address phase the write to CORRECTED is still the held request.
    scrub_low = 1'b0;
    watch_scrub = 1'b1;
    mark_seen = 1'b0;
    @(posedge clk_fab);
    address_edge = now() + 3 * FabPeriod;
    fork
      begin
        #(address_edge - FabPeriod - now());
        push(1'b1, ControlAddress, 32'hFFFF_0001, 1'b1);
      end
    join_none
    edge_time = core_edge_after(address_edge) + step * CorePeriod;
    skewed_assertion(1'b1, edge_time, index, dut_early);
    if (mark_seen && mark_edge != address_edge) begin
      $fatal(1, "reset crossing: the write to CONTROL was taken at %0t, not at %0t", mark_edge, address_edge);
    end
    rise_time = quiet_after(edge_time + Skew + ResetLength);
    #(rise_time - now());
    rst_fab_n = 1'b1;
    shadow_side.rst_fab_n = 1'b1;

    // Read every register from the first cycle after the fabric reset ends
    wait (!rst_fab);
    completed_before = completed;
    push(1'b0, ControlAddress, 32'h0000_0001);
    push(1'b0, CorrectedAddress, 32'd5);
    push(1'b0, UncorrectableAddress, 32'd3);
    push(1'b0, OverflowsAddress, 32'd2);
    push(1'b0, ProtocolAddress, 32'd4);
    push(1'b0, IdAddress, id_value);
    wait_idle(8 * (MaxWait + 4), idle);
    check(completed - completed_before == 6, "the reads after the fabric reset did not all end");
    watch_scrub = 1'b0;
    check(!scrub_low, "scrub fell below 1 although only 1 was written");
  endtask

  // Exact reset edges
  // A1 and A2 are the first clk_fab edges after rst_core_n falls, and R1 to R3 the first after it rises. F1 and F2 are
  // the first clk_core edges after rst_fab_n falls, and G1 to G4 the first after it rises. Every pin here moves Skew
  // away from an edge, so that in zero-delay simulation each of these edges is known.
  typedef struct {
    longint edge_time;
    bit     taken;
    logic   hreadyout;
    logic   hresp;
    logic   reset;
  } fabric_sample_t;

  typedef struct {
    longint edge_time;
    logic   scrub;
    logic   request_first;
    logic   request_sync;
    logic   acknowledge;
  } core_sample_t;

  fabric_sample_t fabric_trace[$];
  core_sample_t   core_trace[$];
  fabric_sample_t fabric_sample;
  core_sample_t   core_sample;
  bit             recording = 1'b0;
  int             wait_edges;

  // Record the address phase that each edge takes, and the outputs just after the edge
  always @(posedge clk_fab) begin
    if (recording) begin
      fabric_sample.edge_time = now();
      fabric_sample.taken = ahb_hsel && ahb_htrans[1] && ahb_hready;
      #1;
      fabric_sample.hreadyout = ahb_hreadyout;
      fabric_sample.hresp = ahb_hresp;
      fabric_sample.reset = rst_fab;
      fabric_trace.push_back(fabric_sample);
    end
  end

  always @(posedge clk_core) begin
    if (recording) begin
      core_sample.edge_time = now();
      #1;
      core_sample.scrub = scrub;
      core_sample.request_first = dut.u_control.u_request_sync.first;
      core_sample.request_sync = dut.u_control.u_request_sync.q;
      core_sample.acknowledge = dut.u_control.acknowledge_toggle;
      core_trace.push_back(core_sample);
    end
  end

  task automatic start_recording();
    fabric_trace.delete();
    core_trace.delete();
    recording = 1'b1;
  endtask

  // First recorded edge after a given time, or -1
  function automatic int fabric_after(longint start);
    foreach (fabric_trace[index]) begin
      if (fabric_trace[index].edge_time > start) begin
        return index;
      end
    end
    return -1;
  endfunction

  function automatic int core_after(longint start);
    foreach (core_trace[index]) begin
      if (core_trace[index].edge_time > start) begin
        return index;
      end
    end
    return -1;
  endfunction

  // Slave outputs as ahb_hreadyout and ahb_hresp, one pair per cycle
  function automatic string cycles(string outputs, int count);
    string text = "";
    repeat (count) text = {text, " ", outputs};
    return text;
  endfunction

  function automatic string recorded_cycles(int first, int count);
    string text = "";
    for (int index = first; index < first + count; index++) begin
      if (index >= 0 && index < fabric_trace.size()) begin
        text = {text, $sformatf(" %b%b", fabric_trace[index].hreadyout, fabric_trace[index].hresp)};
      end else begin
        text = {text, " --"};
      end
    end
    return text;
  endfunction

  // Transfer that may end with ERROR
  function automatic transfer_t new_transfer(bit write, logic [11:0] address, logic [31:0] data);
    transfer_t transfer;
    transfer.write = write;
    transfer.address = address;
    transfer.data = data;
    transfer.must_okay = 1'b0;
    transfer.marked = 1'b0;
    return transfer;
  endfunction

  function automatic string fabric_edge_name(int offset);
    if (offset >= ResetEdges) begin
      return $sformatf("R%0d", offset - ResetEdges + 1);
    end
    if (offset >= 0) begin
      return $sformatf("A%0d", offset + 1);
    end
    return $sformatf("A1-%0d", -offset);
  endfunction

  function automatic string apply_edge_name(int step);
    if (step == 0) begin
      return "C";
    end
    return $sformatf("C%s%0d", step < 0 ? "-" : "+", step < 0 ? -step : step);
  endfunction

  function automatic string core_edge_name(longint edge_time, longint first_edge, longint rise_time);
    if (edge_time > rise_time) begin
      return $sformatf("G%0d", (edge_time - core_edge_after(rise_time)) / CorePeriod + 1);
    end
    if (edge_time >= first_edge) begin
      return $sformatf("F%0d", (edge_time - first_edge) / CorePeriod + 1);
    end
    return $sformatf("F1-%0d", (first_edge - edge_time) / CorePeriod);
  endfunction

  // Write 0 to CONTROL and count the cycles in which ahb_hreadyout stays low
  task automatic measure_wait();
    longint address_edge;
    int index;
    bit idle;

    @(posedge clk_fab);
    start_recording();
    push(1'b1, ControlAddress, 32'h0);
    address_edge = now() + FabPeriod;
    wait_idle(MaxWait + 4, idle);
    recording = 1'b0;
    index = fabric_after(address_edge - 1);
    wait_edges = 0;
    while (index >= 0 && index + wait_edges < fabric_trace.size() &&
           fabric_trace[index + wait_edges].hreadyout !== 1'b1) begin
      wait_edges++;
    end
    check(idle && index >= 0 && fabric_trace[index].taken && index + wait_edges < fabric_trace.size(),
          "the write of 0 to CONTROL before the reset did not end");
  endtask

  // Check the slave from a fabric reset through the first access after it
  task automatic check_fabric_release(longint fall_time, longint rise_time);
    int first_index;
    int rise_index;
    string expected;
    string recorded;

    first_index = fabric_after(fall_time);
    rise_index = fabric_after(rise_time);
    if (first_index < 0 || rise_index < 0 || rise_index + wait_edges + 3 > fabric_trace.size()) begin
      check(1'b0, "the record ended before the first access after the fabric reset");
      return;
    end

    // Ready and OKAY from the first edge in reset, so that the address phase after R2 can be taken
    expected = cycles("10", rise_index + 2 - first_index);
    recorded = recorded_cycles(first_index, rise_index + 2 - first_index);
    check(recorded == expected,
          $sformatf("ahb_hreadyout and ahb_hresp from the first clk_fab edge in reset to R2 were%s", recorded));

    // Release at R2, then the first access taken at R3 completes OKAY
    check(fabric_trace[rise_index].reset === 1'b1 && fabric_trace[rise_index + 1].reset === 1'b0,
          "the fabric reset did not end at R2");
    check(fabric_trace[rise_index + 2].taken, "the first access after the fabric reset was not taken at R3");
    expected = {cycles("00", wait_edges), cycles("10", 1)};
    recorded = recorded_cycles(rise_index + 2, wait_edges + 1);
    check(recorded == expected, $sformatf("ahb_hreadyout and ahb_hresp from R3 were%s, expected%s", recorded,
                                          expected));
  endtask

  // Core reset alone, with one access to CONTROL taken at a given clk_fab edge from A1
  task automatic core_edge_case(bit write, int offset);
    transfer_t transfer;
    longint first_edge;
    longint address_edge;
    longint rise_time;
    int address_index;
    bit after_reset;
    string expected;
    string recorded;
    bit idle;

    fresh_start();
    measure_wait();
    after_reset = offset >= ResetEdges + 2;
    transfer = new_transfer(write, ControlAddress, write || !after_reset ? 32'h0 : 32'h1);
    scenario = $sformatf("phase %0d ps, rst_core_n alone %0d ps before A1, %s taken at %s", phase, Skew,
                         transfer_name(transfer), fabric_edge_name(offset));

    // Fall Skew before A1 and rise Skew before R1
    @(posedge clk_fab);
    first_edge = now() + (2 - FirstAddressEdge) * FabPeriod;
    address_edge = first_edge + offset * FabPeriod;
    rise_time = first_edge - Skew + ResetLength;
    start_recording();
    fork
      begin
        #(address_edge - FabPeriod - now());
        pending.push_back(transfer);
      end
      begin
        #(first_edge - Skew - now());
        rst_core_n = 1'b0;
        shadow_side.rst_core_n = 1'b0;
        #(rise_time - now());
        rst_core_n = 1'b1;
        shadow_side.rst_core_n = 1'b1;
      end
    join
    wait_idle(MaxWait + 4, idle);
    while (now() < address_edge + (wait_edges + 4) * FabPeriod || now() < rise_time + 3 * FabPeriod) begin
      @(posedge clk_fab);
    end
    recording = 1'b0;

    // Expect the outputs from the cycle after the address phase through one idle cycle
    if (offset + wait_edges < 0 || after_reset) begin
      expected = {cycles("00", wait_edges), cycles("10", 2)};
    end else if (offset <= 0) begin
      expected = {cycles("00", 1 - offset), cycles("01", 1), cycles("11", 1), cycles("10", 1)};
    end else begin
      expected = {cycles("01", 1), cycles("11", 1), cycles("10", 1)};
    end
    address_index = fabric_after(address_edge - 1);
    recorded = recorded_cycles(address_index, expected.len() / 3);
    check(address_index >= 0 && fabric_trace[address_index].taken, "the address phase was not taken at its edge");
    check(recorded == expected, $sformatf("ahb_hreadyout and ahb_hresp from %s were%s, expected%s",
                                          fabric_edge_name(offset), recorded, expected));

    // Read CONTROL once the reset is over
    push(1'b0, ControlAddress, write && after_reset ? 32'h0 : 32'h1);
    wait_idle(MaxWait + 4, idle);
    check(idle, "the read of CONTROL after the reset did not end");
  endtask

  // Access for a second core reset: a read of CONTROL, ID or STATUS, or a write of 0 to CONTROL
  // A read expects the value after a core reset.
  function automatic transfer_t second_reset_transfer(int kind, bit must_okay);
    transfer_t transfer;
    case (kind)
      0: transfer = new_transfer(1'b0, ControlAddress, 32'h0000_0001);
      1: transfer = new_transfer(1'b0, IdAddress, id_value);
      2: transfer = new_transfer(1'b0, StatusAddress,
                                 {7'd0, bytag_pending, 2'd0, credits, 1'b0, queue_words, 1'b0, cam_in_use});
      default: transfer = new_transfer(1'b1, ControlAddress, 32'h0);
    endcase
    transfer.must_okay = must_okay;
    return transfer;
  endfunction

  // Outputs from an address phase at a given edge, with the second assertion taken at another
  // Both count from A1 of the first reset. An assertion taken at R2 or before joins the first reset, and a later one
  // starts a reset of its own with A1 at that edge.
  function automatic string second_reset_expected(int taken, int offset);
    int relative;
    relative = offset - taken;
    if (offset <= ResetEdges + 1 || taken <= ResetEdges + 1 || relative > 0) begin
      return {cycles("01", 1), cycles("11", 1), cycles("10", 1)};
    end
    if (relative + wait_edges < 0) begin
      return {cycles("00", wait_edges), cycles("10", 2)};
    end
    return {cycles("00", 1 - relative), cycles("01", 1), cycles("11", 1), cycles("10", 1)};
  endfunction

  // Find the second ERROR cycle in a list of outputs
  function automatic bit ends_with_error(string outputs);
    for (int index = 1; index + 1 < outputs.len(); index += 3) begin
      if (outputs.substr(index, index + 1) == "11") begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Core reset asserted again after its release, with one access taken at an edge from R1
  // The first assertion falls Skew after the edge before A1 and lasts ResetLength. The second falls Skew before the
  // edge at fall_edge, or Skew after it when late is set. When skewed is set, the shadow's pin falls on the other side
  // of that edge and the register at index is copied right after it, so the outcome of either side is allowed.
  task automatic second_reset_case(int kind, int offset, int fall_edge, bit late, bit skewed, int index);
    transfer_t transfer;
    longint first_edge;
    longint address_edge;
    longint edge_time;
    longint second_rise;
    longint check_edge;
    int address_index;
    int check_index;
    int ending;
    int length;
    string allowed[$];
    string expected;
    string recorded;
    bit matched;
    bit error_only;
    bit idle;

    fresh_start();
    measure_wait();
    transfer = second_reset_transfer(kind, 1'b0);
    if (skewed) begin
      scenario = $sformatf("phase %0d ps, rst_core_n again %0d ps either side of %s, copy %s, dut %s, %s taken at %s",
                           phase, Skew, fabric_edge_name(fall_edge), fabric_register_name(index),
                           late ? "late" : "early", transfer_name(transfer), fabric_edge_name(offset));
    end else begin
      scenario = $sformatf("phase %0d ps, rst_core_n again %0d ps %s %s, %s taken at %s", phase, Skew,
                           late ? "after" : "before", fabric_edge_name(fall_edge), transfer_name(transfer),
                           fabric_edge_name(offset));
    end

    // Read another register first, so that stale read data shows
    push(1'b0, kind == 1 ? ControlAddress : IdAddress, kind == 1 ? 32'h0 : id_value);
    wait_idle(MaxWait + 4, idle);
    check(idle && !stalled, "the read before the resets did not end");

    // Assert rst_core_n twice, and present the access in the cycle before its edge
    @(posedge clk_fab);
    first_edge = now() + 3 * FabPeriod;
    address_edge = first_edge + offset * FabPeriod;
    edge_time = first_edge + fall_edge * FabPeriod;
    second_rise = edge_time + Skew + ResetLength;
    check_edge = edge_time + ResetLength + 3 * FabPeriod;
    start_recording();
    fork
      begin
        #(address_edge - FabPeriod - now());
        pending.push_back(transfer);
      end
      begin
        #(first_edge - FabPeriod + Skew - now());
        rst_core_n = 1'b0;
        shadow_side.rst_core_n = 1'b0;
        #(ResetLength);
        rst_core_n = 1'b1;
        shadow_side.rst_core_n = 1'b1;
        scrub_low = 1'b0;
        watch_scrub = 1'b1;
        if (skewed) begin
          skewed_assertion(1'b0, edge_time, index, !late);
        end else begin
          #(edge_time + (late ? Skew : -Skew) - now());
          rst_core_n = 1'b0;
          shadow_side.rst_core_n = 1'b0;
        end
        #(second_rise - now());
        rst_core_n = 1'b1;
        shadow_side.rst_core_n = 1'b1;
      end
    join

    // Read the register again at R3 of the second reset, then read ID
    #(check_edge - FabPeriod - now());
    pending.push_back(second_reset_transfer(kind == 3 ? 0 : kind, 1'b1));
    push(1'b0, IdAddress, id_value);
    wait_idle(2 * (MaxWait + 4), idle);
    while (now() < check_edge + (wait_edges + 4) * FabPeriod) begin
      @(posedge clk_fab);
    end
    recording = 1'b0;
    watch_scrub = 1'b0;
    check(idle, "the reads after the second reset did not end");
    check(!scrub_low, "scrub fell to 0 after the first reset, so a write answered with ERROR took effect");

    // Compare the outputs from the address phase with each allowed outcome
    allowed.push_back(second_reset_expected(fall_edge + (late && !skewed ? 1 : 0), offset));
    if (skewed && second_reset_expected(fall_edge + 1, offset) != allowed[0]) begin
      allowed.push_back(second_reset_expected(fall_edge + 1, offset));
    end
    address_index = fabric_after(address_edge - 1);
    check(address_index >= 0 && fabric_trace[address_index].taken, "the address phase was not taken at its edge");
    matched = 1'b0;
    length = 0;
    error_only = 1'b1;
    expected = "";
    foreach (allowed[choice]) begin
      matched |= recorded_cycles(address_index, allowed[choice].len() / 3) == allowed[choice];
      length = allowed[choice].len() / 3 > length ? allowed[choice].len() / 3 : length;
      error_only &= ends_with_error(allowed[choice]);
      expected = {expected, choice > 0 ? " or" : "", allowed[choice]};
    end
    recorded = recorded_cycles(address_index, length);
    check(matched, $sformatf("ahb_hreadyout and ahb_hresp from %s were%s, expected%s", fabric_edge_name(offset),
                             recorded, expected));

    // Check that the access did not end OKAY where it met the reset
    ending = address_index;
    while (ending >= 0 && ending < fabric_trace.size() && fabric_trace[ending].hreadyout !== 1'b1) begin
      ending++;
    end
    check(!error_only || ending < 0 || ending >= fabric_trace.size() || fabric_trace[ending].hresp !== 1'b0,
          $sformatf("%s ended OKAY although its address phase or completion met the reset", transfer_name(transfer)));

    // Check the read at R3 of the second reset
    check_index = fabric_after(check_edge - 1);
    expected = {cycles("00", wait_edges), cycles("10", 1)};
    recorded = recorded_cycles(check_index, wait_edges + 1);
    check(check_index >= 0 && fabric_trace[check_index].taken, "the read at R3 of the second reset was not taken");
    check(recorded == expected, $sformatf("ahb_hreadyout and ahb_hresp from R3 of the second reset were%s, expected%s",
                                          recorded, expected));
  endtask

  // Both pins together while a read of ID waits, then the first access that the fabric may start
  task automatic power_on_case(bit write, bit late);
    longint first_edge;
    longint rise_time;
    bit idle;

    fresh_start();
    measure_wait();
    scenario = $sformatf("phase %0d ps, both pins %0d ps before a clk_fab edge and released %0d ps %s one, then a %s",
                         phase, Skew, Skew, late ? "after" : "before",
                         write ? "write of 0 to CONTROL" : "read of CONTROL");

    // Start a read of ID that still waits at the assertion
    @(posedge clk_fab);
    pending.push_back(new_transfer(1'b0, IdAddress, id_value));
    first_edge = now() + 3 * FabPeriod;
    rise_time = first_edge - Skew + ResetLength + (late ? 2 * Skew : 0);
    start_recording();
    #(first_edge - Skew - now());
    rst_core_n = 1'b0;
    rst_fab_n = 1'b0;
    shadow_side.rst_core_n = 1'b0;
    shadow_side.rst_fab_n = 1'b0;
    #(rise_time - now());
    rst_core_n = 1'b1;
    rst_fab_n = 1'b1;
    shadow_side.rst_core_n = 1'b1;
    shadow_side.rst_fab_n = 1'b1;

    // Start the access in the first cycle after the fabric reset ends
    wait (!rst_fab);
    push(write, ControlAddress, write ? 32'h0 : 32'h1);
    wait_idle(MaxWait + 4, idle);
    while (now() < rise_time + (wait_edges + 6) * FabPeriod) begin
      @(posedge clk_fab);
    end
    recording = 1'b0;
    check_fabric_release(first_edge - Skew, rise_time);

    // Read back the write
    if (write) begin
      push(1'b0, ControlAddress, 32'h0);
      wait_idle(MaxWait + 4, idle);
    end
    check(idle, "the accesses after the reset did not end");
  endtask

  // Fabric reset alone around the clk_core edge C at which a write of 1 to CONTROL is applied
  // F1 is C plus step. The pin falls Skew before F1, or Skew after the clk_core edge before it, so that a clk_fab edge
  // can come between the fall and F1. The request toggle is forced high from just after F1 to just after G4, as a
  // stale toggle would be, so that the edges at which the core end is held cleared show.
  task automatic fabric_edge_case(int step, bit after);
    longint address_edge;
    longint apply_edge;
    longint first_edge;
    longint fall_time;
    longint rise_time;
    longint free_edge;
    int first_index;
    int free_index;
    bit applied;
    bit idle;
    string fault;

    fresh_start();
    measure_wait();
    applied = step >= 0;
    scenario = $sformatf("phase %0d ps, rst_fab_n alone %0d ps %s clk_core edge %s, so F1 at %s, %s",
                         phase, Skew, after ? "after" : "before", apply_edge_name(after ? step - 1 : step),
                         apply_edge_name(step), "write of 1 to CONTROL due at C");

    // Find C from the access sequence
    // The toggle flips at the edge after the address phase and passes two clk_core flops, and the write is applied at
    // the next clk_core edge.
    @(posedge clk_fab);
    address_edge = now() + 3 * FabPeriod;
    apply_edge = core_edge_after(address_edge + FabPeriod) + 2 * CorePeriod;
    first_edge = apply_edge + step * CorePeriod;
    fall_time = after ? first_edge - CorePeriod + Skew : first_edge - Skew;
    rise_time = quiet_after(fall_time + ResetLength);
    free_edge = core_edge_after(rise_time) + 3 * CorePeriod;
    start_recording();
    fork
      begin
        #(address_edge - FabPeriod - now());
        pending.push_back(new_transfer(1'b1, ControlAddress, 32'h0000_0001));
      end
      begin
        #(fall_time - now());
        rst_fab_n = 1'b0;
        shadow_side.rst_fab_n = 1'b0;
      end
    join

    // Force a stale request toggle while the core end must stay cleared
    #(first_edge + Skew - now());
    force dut.request_toggle = 1'b1;
    #(rise_time - now());
    rst_fab_n = 1'b1;
    shadow_side.rst_fab_n = 1'b1;

    // Drop the toggle that G4 took, and read CONTROL in the first cycle after the fabric reset ends
    // G4 can come after the clk_fab edge at which the read must be started, so the two run side by side.
    fork
      begin
        #(free_edge + Skew - now());
        force dut.request_toggle = 1'b0;
        force dut.u_control.u_request_sync.first = 1'b0;
        #1;
        release dut.request_toggle;
        release dut.u_control.u_request_sync.first;
      end
      begin
        wait (!rst_fab);
        push(1'b0, ControlAddress, applied ? 32'h1 : 32'h0);
      end
    join
    wait_idle(MaxWait + 4, idle);
    while (now() < rise_time + (wait_edges + 6) * FabPeriod) begin
      @(posedge clk_fab);
    end
    recording = 1'b0;
    check(idle, "the read of CONTROL after the fabric reset did not end");
    check_fabric_release(fall_time, rise_time);

    // Check that scrub changes at C, and only when C is not after F1
    fault = "";
    foreach (core_trace[index]) begin
      if (fault == "" && core_trace[index].scrub !== (applied && core_trace[index].edge_time >= apply_edge)) begin
        fault = $sformatf("scrub was %b after clk_core edge %s, expected %b", core_trace[index].scrub,
                          core_edge_name(core_trace[index].edge_time, first_edge, rise_time),
                          applied && core_trace[index].edge_time >= apply_edge);
      end
    end
    check(fault == "", fault);

    // Check the core end cleared from F2 through G3, and free at G4
    first_index = core_after(first_edge - 1);
    free_index = core_after(free_edge - 1);
    fault = "";
    if (first_index < 0 || free_index < 0) begin
      fault = "the record ended before G4";
    end
    for (int index = first_index + 1; fault == "" && index < free_index; index++) begin
      if (core_trace[index].request_first !== 1'b0 || core_trace[index].request_sync !== 1'b0 ||
          core_trace[index].acknowledge !== 1'b0) begin
        fault = $sformatf("%s were %b %b %b after clk_core edge %s, expected 0 0 0",
                          "u_request_sync.first, u_request_sync.q and acknowledge_toggle",
                          core_trace[index].request_first, core_trace[index].request_sync,
                          core_trace[index].acknowledge, core_edge_name(core_trace[index].edge_time, first_edge,
                                                                        rise_time));
      end
    end
    if (fault == "" && core_trace[free_index].request_first !== 1'b1) begin
      fault = "u_request_sync.first did not take the request toggle at G4";
    end
    check(fault == "", fault);
  endtask

  // Sweep every register, direction and edge at each phase
  // The core reset's readers are every fabric register that reads core_in_reset, and core_reset_seen itself.
  int phases[3] = '{370, 150, 800};
  int reset_readers[8] = '{0, 1, 2, 3, 5, 9, 10, 11};
  int group_failures;

  initial begin
    if (!$value$plusargs("id=%h", id_value)) begin
      id_value = dut.u_control.IdValue;
    end
    $display("reset crossing: ID 0x%08h, clk_core %0d ps, clk_fab %0d ps, pins %0d ps either side of the edge",
             id_value, CorePeriod, FabPeriod, Skew);

    foreach (phases[p]) begin
      phase = phases[p];
      for (int index = 0; index <= FabricRegisters; index++) begin
        for (int early = 1; early >= 0; early--) begin
          group_failures = failures;
          for (int step = 0; step < FabEdges; step++) begin
            core_reset_case(index, early, step);
          end
          $display("reset crossing: phase %0d ps, rst_core_n alone, copy %s, dut %s: %0d edges, %0d failed checks",
                   phase, fabric_register_name(index), early ? "early" : "late", FabEdges, failures - group_failures);
        end
      end
      for (int index = 0; index <= CoreRegisters; index++) begin
        for (int early = 1; early >= 0; early--) begin
          group_failures = failures;
          for (int step = FirstCoreEdge; step <= LastCoreEdge; step++) begin
            fabric_reset_case(index, early, step);
          end
          $display("reset crossing: phase %0d ps, rst_fab_n alone, copy %s, dut %s: %0d edges, %0d failed checks",
                   phase, core_register_name(index), early ? "early" : "late", LastCoreEdge - FirstCoreEdge + 1,
                   failures - group_failures);
        end
      end
      for (int write = 0; write <= 1; write++) begin
        group_failures = failures;
        for (int offset = FirstAddressEdge; offset <= LastAddressEdge; offset++) begin
          core_edge_case(write, offset);
        end
        $display("reset crossing: phase %0d ps, rst_core_n alone, %s of CONTROL taken at %s to %s, %0d %s: %0d %s",
                 phase, write ? "write" : "read", fabric_edge_name(FirstAddressEdge),
                 fabric_edge_name(LastAddressEdge), wait_edges, "wait cycles", failures - group_failures,
                 "failed checks");
      end
      for (int step = 0; step < 4; step++) begin
        group_failures = failures;
        for (int kind = 0; kind < 4; kind++) begin
          for (int offset = ResetEdges; offset < ResetEdges + 4; offset++) begin
            second_reset_case(kind, offset, ResetEdges + (step < 3 ? step : 2), step == 3, 1'b0, 0);
          end
        end
        $display("reset crossing: phase %0d ps, rst_core_n again %0d ps %s %s, %s taken at %s to %s: %s", phase, Skew,
                 step == 3 ? "after" : "before", fabric_edge_name(ResetEdges + (step < 3 ? step : 2)),
                 "reads of CONTROL, ID and STATUS and a write to CONTROL", fabric_edge_name(ResetEdges),
                 fabric_edge_name(ResetEdges + 3), $sformatf("16 cases, %0d failed checks", failures - group_failures));
      end
      foreach (reset_readers[reader]) begin
        for (int late = 0; late <= 1; late++) begin
          group_failures = failures;
          for (int fall_edge = ResetEdges; fall_edge < ResetEdges + 3; fall_edge++) begin
            for (int kind = 0; kind < 4; kind++) begin
              for (int offset = ResetEdges; offset < ResetEdges + 4; offset++) begin
                second_reset_case(kind, offset, fall_edge, late, 1'b1, reset_readers[reader]);
              end
            end
          end
          $display("reset crossing: phase %0d ps, rst_core_n again %0d ps either side of %s to %s, copy %s, dut %s: %s",
                   phase, Skew, fabric_edge_name(ResetEdges), fabric_edge_name(ResetEdges + 2),
                   fabric_register_name(reset_readers[reader]), late ? "late" : "early",
                   $sformatf("48 cases, %0d failed checks", failures - group_failures));
        end
      end
      group_failures = failures;
      for (int write = 0; write <= 1; write++) begin
        for (int late = 0; late <= 1; late++) begin
          power_on_case(write, late);
        end
      end
      $display("reset crossing: phase %0d ps, both pins, first access after the fabric reset: 4 cases, %0d %s", phase,
               failures - group_failures, "failed checks");
      for (int after = 0; after <= 1; after++) begin
        group_failures = failures;
        for (int step = FirstApplyStep; step <= LastApplyStep; step++) begin
          fabric_edge_case(step, after);
        end
        $display("reset crossing: phase %0d ps, rst_fab_n alone %0d ps %s clk_core edges, F1 at %s to %s: %0d %s",
                 phase, Skew, after ? "after" : "before", apply_edge_name(FirstApplyStep),
                 apply_edge_name(LastApplyStep), failures - group_failures, "failed checks");
      end
    end

    if (failures == 0) begin
      $display("reset crossing: PASS, %0d checks", checks);
    end else begin
      $display("reset crossing: FAIL, %0d of %0d checks", failures, checks);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(longint'(1_000_000_000));
    $error("reset crossing: FAIL, the bench did not end");
    $finish;
  end

endmodule
