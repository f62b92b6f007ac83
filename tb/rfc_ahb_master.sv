// AHB-Lite master for the register port, with a shadow of the writable registers.
`timescale 1ns/1ps

module rfc_ahb_master (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        ahb_hsel,
  output logic [7:0]  ahb_haddr,
  output logic [1:0]  ahb_htrans,
  output logic        ahb_hwrite,
  output logic [31:0] ahb_hwdata,
  input  logic        ahb_hreadyout,
  input  logic [31:0] ahb_hrdata,
  input  logic        ahb_hresp,
  output logic [31:0] shadow_ctrl,
  output logic [31:0] shadow_lane_cfg,
  output logic [31:0] shadow_base_low,
  output logic [31:0] shadow_base_high,
  output logic [31:0] shadow_row_pitch,
  output int          error_count
);

  localparam real HOLD_NS = 0.1;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  localparam logic [7:0] CTRL = 8'h00;
  localparam logic [7:0] LANE_CFG = 8'h04;
  localparam logic [7:0] BASE_LO = 8'h08;
  localparam logic [7:0] BASE_HI = 8'h0C;
  localparam logic [7:0] ROW_PITCH = 8'h10;

  // SEQUENCE OF TRANSFERS
  logic        sequence_write [8];
  logic [7:0]  sequence_address [8];
  logic [31:0] sequence_data [8];
  logic [31:0] sequence_read [8];
  logic        sequence_error [8];

  logic data_phase_active;
  logic error_first_cycle;

  initial begin
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = IDLE;
    ahb_hwrite = 1'b0;
    ahb_hwdata = '0;
    error_count = 0;
    data_phase_active = 1'b0;
    error_first_cycle = 1'b0;
    shadow_ctrl = 32'h0000_0000;
    shadow_lane_cfg = 32'h0000_00FF;
    shadow_base_low = 32'h0000_0000;
    shadow_base_high = 32'h0000_0000;
    shadow_row_pitch = 32'h0000_0000;
  end

  function automatic logic register_mapped(logic [7:0] address);
    return address[7:2] < 6'd8;
  endfunction

  function automatic logic register_writable(logic [7:0] address);
    return address[7:2] < 6'd5;
  endfunction

  function automatic logic [31:0] shadow_value(logic [7:0] address);
    case ({address[7:2], 2'b00})
      CTRL: return shadow_ctrl;
      LANE_CFG: return shadow_lane_cfg;
      BASE_LO: return shadow_base_low;
      BASE_HI: return shadow_base_high;
      ROW_PITCH: return shadow_row_pitch;
      default: return 32'h0;
    endcase
  endfunction

  task automatic update_shadow(logic [7:0] address, logic [31:0] data);
    case ({address[7:2], 2'b00})
      CTRL: shadow_ctrl = data & 32'h0000_0101;
      LANE_CFG: shadow_lane_cfg = data;
      BASE_LO: shadow_base_low = data & 32'hFFFF_FE00;
      BASE_HI: shadow_base_high = data & 32'h0000_00FF;
      ROW_PITCH: shadow_row_pitch = data & 32'h0000_FFFF;
      default: ;
    endcase
  endtask

  // RESET VALUES
  // The slave resets synchronously, so its outputs are judged only once an hclk edge has seen hresetn low
  logic reset_acted = 1'b0;

  always @(posedge hclk) begin
    if (!hresetn) begin
      reset_acted <= 1'b1;
    end
  end

  // The core runs on its copy through the reset, so the write checker's history takes the reset values at
  // the release. No transfer is made in between.
  always @(posedge hresetn) begin
    shadow_ctrl = 32'h0000_0000;
    shadow_lane_cfg = 32'h0000_00FF;
    shadow_base_low = 32'h0000_0000;
    shadow_base_high = 32'h0000_0000;
    shadow_row_pitch = 32'h0000_0000;
  end

  always @(negedge hresetn) begin
    #0.001;
    if (reset_acted && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
      $display("ERROR %0t ahb: hreadyout %b hresp %b as hresetn asserts", $realtime, ahb_hreadyout, ahb_hresp);
      error_count++;
    end
  end

  // The release of hresetn must change neither response output: the SDC sets the path
  // from the pin to them false, since only the reset's asynchronous assertion acts on them
  always @(posedge hresetn) begin
    if (reset_acted && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
      $display("ERROR %0t ahb: hreadyout %b hresp %b before hresetn is released", $realtime, ahb_hreadyout, ahb_hresp);
      error_count++;
    end
    #0.001;
    if (reset_acted && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
      $display("ERROR %0t ahb: hreadyout %b hresp %b as hresetn is released", $realtime, ahb_hreadyout, ahb_hresp);
      error_count++;
    end
  end

  // Idle slave and slave in reset hold HREADYOUT high
  always @(posedge hclk) begin
    if (reset_acted && !data_phase_active && ahb_hreadyout !== 1'b1) begin
      $display("ERROR %0t ahb: hreadyout %b with no data phase (hresetn %b)", $realtime, ahb_hreadyout, hresetn);
      error_count++;
    end
  end

  // PIPELINED TRANSFERS
  // Address phase k overlaps data phase k-1; a wait state is legal only as the first ERROR cycle.
  // Outputs change a short hold time after the edge, so no sampling edge sees them early.
  task automatic run_sequence(input int count, input logic at_edge = 1'b0);
    int issued;
    int done;
    int data_index;
    issued = 0;
    done = 0;
    data_index = 0;
    if (!at_edge) begin
      @(posedge hclk);
      #(HOLD_NS);
    end
    while (done < count) begin
      if (issued < count) begin
        ahb_hsel = 1'b1;
        ahb_htrans = NONSEQ;
        ahb_haddr = sequence_address[issued];
        ahb_hwrite = sequence_write[issued];
      end else begin
        ahb_hsel = 1'b0;
        ahb_htrans = IDLE;
        ahb_hwrite = 1'b0;
      end
      if (data_phase_active) begin
        ahb_hwdata = sequence_write[data_index] ? sequence_data[data_index] : $urandom();
      end

      @(posedge hclk);

      if (ahb_hreadyout === 1'b1) begin
        if (data_phase_active) begin
          if (ahb_hresp === 1'b1 && !error_first_cycle) begin
            $display("ERROR %0t ahb: ERROR response at %02h without its first wait cycle", $realtime, sequence_address[data_index]);
            error_count++;
          end
          if (ahb_hresp === 1'b0 && error_first_cycle) begin
            $display("ERROR %0t ahb: ERROR response at %02h ends with OKAY", $realtime, sequence_address[data_index]);
            error_count++;
          end
          sequence_error[data_index] = (ahb_hresp !== 1'b0);
          sequence_read[data_index] = ahb_hrdata;
          if (!sequence_error[data_index] && !sequence_write[data_index] && register_writable(sequence_address[data_index])
              && ahb_hrdata !== shadow_value(sequence_address[data_index])) begin
            $display("ERROR %0t ahb: read %02h gives %08h, expected %08h", $realtime,
                     sequence_address[data_index], ahb_hrdata, shadow_value(sequence_address[data_index]));
            error_count++;
          end
          if (!sequence_error[data_index] && sequence_write[data_index]) begin
            update_shadow(sequence_address[data_index], sequence_data[data_index]);
          end
          data_phase_active = 1'b0;
          error_first_cycle = 1'b0;
          done++;
        end
        if (issued < count) begin
          data_phase_active = 1'b1;
          data_index = issued;
          issued++;
        end
      end else begin
        if (!data_phase_active) begin
          $display("ERROR %0t ahb: hreadyout low outside a data phase", $realtime);
          error_count++;
        end else if (ahb_hresp !== 1'b1 || error_first_cycle) begin
          $display("ERROR %0t ahb: wait state at %02h (hresp %b)", $realtime, sequence_address[data_index], ahb_hresp);
          error_count++;
        end
        error_first_cycle = 1'b1;
      end
      #(HOLD_NS);
    end
    ahb_hsel = 1'b0;
    ahb_htrans = IDLE;
    ahb_hwrite = 1'b0;
  endtask

  // Expected response follows the register map
  task automatic check_response(int index);
    logic expect_error;
    expect_error = !register_mapped(sequence_address[index]) || (sequence_write[index] && !register_writable(sequence_address[index]));
    if (sequence_error[index] !== expect_error) begin
      $display("ERROR %0t ahb: %s %02h response %s, expected %s", $realtime,
               sequence_write[index] ? "write" : "read", sequence_address[index],
               sequence_error[index] ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY");
      error_count++;
    end
  endtask

  task automatic write(input logic [7:0] address, input logic [31:0] data);
    sequence_write[0] = 1'b1;
    sequence_address[0] = address;
    sequence_data[0] = data;
    run_sequence(1);
    check_response(0);
  endtask

  task automatic read(input logic [7:0] address, output logic [31:0] data);
    sequence_write[0] = 1'b0;
    sequence_address[0] = address;
    run_sequence(1);
    check_response(0);
    data = sequence_read[0];
  endtask

  // Back-to-back writes of the whole set, CTRL last
  task automatic write_set(input logic [31:0] ctrl, input logic [31:0] lane_cfg,
                           input logic [39:0] base, input logic [15:0] pitch);
    sequence_write[0] = 1'b1;
    sequence_address[0] = BASE_LO;
    sequence_data[0] = {base[31:9], 9'h000};
    sequence_write[1] = 1'b1;
    sequence_address[1] = BASE_HI;
    sequence_data[1] = {24'h0, base[39:32]};
    sequence_write[2] = 1'b1;
    sequence_address[2] = ROW_PITCH;
    sequence_data[2] = {16'h0, pitch};
    sequence_write[3] = 1'b1;
    sequence_address[3] = LANE_CFG;
    sequence_data[3] = lane_cfg;
    sequence_write[4] = 1'b1;
    sequence_address[4] = CTRL;
    sequence_data[4] = ctrl;
    run_sequence(5);
    for (int index = 0; index < 5; index++) begin
      check_response(index);
    end
  endtask

  // Called just after the hclk edge that releases hresetn, so the address phase is the first cycle after it
  task automatic write_read_at_edge(input logic [7:0] address, input logic [31:0] data);
    sequence_write[0] = 1'b1;
    sequence_address[0] = address;
    sequence_data[0] = data;
    sequence_write[1] = 1'b0;
    sequence_address[1] = address;
    run_sequence(2, 1'b1);
    check_response(0);
    check_response(1);
  endtask

  // The address phase of a write whose data phase the caller cuts with hresetn. On return
  // the edge that takes the address phase has passed and the data bus carries the value;
  // the shadow keeps what it held, since a cut write must change nothing.
  task automatic write_address_phase(input logic [7:0] address, input logic [31:0] data);
    @(posedge hclk);
    #(HOLD_NS);
    ahb_hsel = 1'b1;
    ahb_htrans = NONSEQ;
    ahb_haddr = address;
    ahb_hwrite = 1'b1;
    @(posedge hclk);
    #(HOLD_NS);
    ahb_hsel = 1'b0;
    ahb_htrans = IDLE;
    ahb_hwrite = 1'b0;
    ahb_hwdata = data;
  endtask

  // A master in reset drives IDLE, and here a data bus of zeros
  task automatic bus_in_reset();
    ahb_hsel = 1'b0;
    ahb_htrans = IDLE;
    ahb_hwrite = 1'b0;
    ahb_hwdata = '0;
  endtask

  // A write the slave must ignore: not selected, or IDLE or BUSY
  task automatic write_ignored(input logic [7:0] address, input logic [31:0] data,
                               input logic select, input logic [1:0] transfer);
    @(posedge hclk);
    #(HOLD_NS);
    ahb_hsel = select;
    ahb_htrans = transfer;
    ahb_haddr = address;
    ahb_hwrite = 1'b1;
    @(posedge hclk);
    #(HOLD_NS);
    ahb_hsel = 1'b0;
    ahb_htrans = IDLE;
    ahb_hwrite = 1'b0;
    ahb_hwdata = data;
    @(posedge hclk);
  endtask

  // Mixed sequence given by the caller, responses checked against the map
  task automatic run_checked(input int count);
    run_sequence(count);
    for (int index = 0; index < count; index++) begin
      check_response(index);
    end
  endtask

endmodule
