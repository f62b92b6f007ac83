// AXI4 slave memory of 32-byte beats with response delays and injected errors.
`timescale 1ns/1ps

module rfc_axi_memory
  import rfc_model_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [63:0]  cycle,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [39:0]  axi_awaddr,
  input  logic [7:0]   axi_awlen,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [255:0] axi_wdata,
  input  logic         axi_wlast,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [39:0]  axi_araddr,
  input  logic [7:0]   axi_arlen,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [255:0] axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rlast,
  output int           error_count
);

  typedef struct {
    logic [39:0] address;
    int unsigned beats;
  } burst_t;

  typedef struct {
    logic [255:0] data;
    logic         last;
  } write_beat_t;

  typedef struct {
    logic [63:0] due;
    logic [1:0]  response;
  } response_t;

  typedef struct {
    logic [63:0]   due;
    logic [39:0]   address;
    int unsigned   beats;
    logic [4095:0] data;
  } held_write_t;

  typedef struct {
    logic [63:0]  due;
    logic [255:0] data;
    logic [1:0]   response;
    logic         last;
  } read_beat_t;

  // BEHAVIOUR SETTINGS
  int unsigned aw_ready_percent;
  int unsigned w_ready_percent;
  int unsigned ar_ready_percent;
  int unsigned r_valid_percent;
  int unsigned b_delay_min;
  int unsigned b_delay_max;
  int unsigned r_delay_min;
  int unsigned r_delay_max;
  int unsigned b_error_percent;
  int unsigned r_error_percent;
  int unsigned write_hold_cycles;

  // STATE
  logic [255:0] memory [logic [34:0]];
  burst_t       write_bursts [$];
  write_beat_t  write_beats [$];
  response_t    responses [$];
  read_beat_t   read_beats [$];
  held_write_t  held_writes [$];
  int unsigned  reset_cycles;

  // Previous-edge channel state for the stability rules
  logic         aw_waiting;
  logic [39:0]  aw_address_held;
  logic [7:0]   aw_length_held;
  logic         w_waiting;
  logic [255:0] w_data_held;
  logic         w_last_held;
  logic         ar_waiting;
  logic [39:0]  ar_address_held;

  initial begin
    aw_ready_percent = 100;
    w_ready_percent = 100;
    ar_ready_percent = 100;
    r_valid_percent = 100;
    b_delay_min = 1;
    b_delay_max = 1;
    r_delay_min = 2;
    r_delay_max = 2;
    b_error_percent = 0;
    r_error_percent = 0;
    write_hold_cycles = 0;
    error_count = 0;
    reset_cycles = 0;
    axi_awready = 1'b0;
    axi_wready = 1'b0;
    axi_arready = 1'b0;
    axi_bvalid = 1'b0;
    axi_bresp = 2'b00;
    axi_rvalid = 1'b0;
    axi_rdata = '0;
    axi_rresp = 2'b00;
    axi_rlast = 1'b0;
    aw_waiting = 1'b0;
    w_waiting = 1'b0;
    ar_waiting = 1'b0;
    aw_address_held = '0;
    aw_length_held = '0;
    w_data_held = '0;
    w_last_held = 1'b0;
    ar_address_held = '0;
  end

  task automatic set_behaviour(input int unsigned aw_percent, input int unsigned w_percent,
                               input int unsigned ar_percent, input int unsigned r_percent,
                               input int unsigned b_min, input int unsigned b_max,
                               input int unsigned r_min, input int unsigned r_max,
                               input int unsigned b_errors, input int unsigned r_errors);
    aw_ready_percent = aw_percent;
    w_ready_percent = w_percent;
    ar_ready_percent = ar_percent;
    r_valid_percent = r_percent;
    b_delay_min = b_min;
    b_delay_max = b_max;
    r_delay_min = r_min;
    r_delay_max = r_max;
    b_error_percent = b_errors;
    r_error_percent = r_errors;
  endtask

  // Completed bursts wait this long, and longer while a read is served, before they land and respond
  task automatic hold_writes(input int unsigned cycles);
    write_hold_cycles = cycles;
  endtask

  function automatic logic [255:0] read_beat(logic [39:0] address);
    if (memory.exists(address[39:5])) begin
      return memory[address[39:5]];
    end
    return unwritten_beat(address);
  endfunction

  function automatic logic [1:0] draw_response(int unsigned percent);
    if ($urandom_range(99) < percent) begin
      return ($urandom_range(1) == 0) ? 2'b10 : 2'b11;
    end
    return 2'b00;
  endfunction

  function automatic logic draw(int unsigned percent);
    return $urandom_range(99) < percent;
  endfunction

  function automatic logic idle();
    return write_bursts.size() == 0 && write_beats.size() == 0 && responses.size() == 0
        && read_beats.size() == 0 && held_writes.size() == 0 && !axi_bvalid && !axi_rvalid;
  endfunction

  task automatic report(string message);
    $display("ERROR %0t axi: %s", $realtime, message);
    error_count++;
  endtask

  task automatic land(input held_write_t write);
    response_t response;
    for (int beat = 0; beat < write.beats; beat++) begin
      memory[write.address[39:5] + 35'(beat)] = write.data[256*beat +: 256];
    end
    response.due = cycle + 64'($urandom_range(b_delay_max, b_delay_min));
    response.response = draw_response(b_error_percent);
    responses.push_back(response);
  endtask

  // The fabric resets its side of the port with ARESETn
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_bursts.delete();
      write_beats.delete();
      responses.delete();
      read_beats.delete();
      held_writes.delete();
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_arready <= 1'b0;
      axi_bvalid <= 1'b0;
      axi_rvalid <= 1'b0;
      axi_rlast <= 1'b0;
      aw_waiting <= 1'b0;
      w_waiting <= 1'b0;
      ar_waiting <= 1'b0;
      reset_cycles <= 0;
    end else begin
      reset_cycles <= reset_cycles + 1;

      // MASTER RULES
      if (reset_cycles > 16 && (axi_bready !== 1'b1 || axi_rready !== 1'b1)) begin
        report($sformatf("bready %b rready %b out of reset", axi_bready, axi_rready));
      end
      if (aw_waiting && (axi_awvalid !== 1'b1 || axi_awaddr !== aw_address_held || axi_awlen !== aw_length_held)) begin
        report("AW changed or withdrawn before AWREADY");
      end
      if (w_waiting && (axi_wvalid !== 1'b1 || axi_wdata !== w_data_held || axi_wlast !== w_last_held)) begin
        report("W changed or withdrawn before WREADY");
      end
      if (ar_waiting && (axi_arvalid !== 1'b1 || axi_araddr !== ar_address_held)) begin
        report("AR changed or withdrawn before ARREADY");
      end
      aw_waiting <= axi_awvalid && !axi_awready;
      aw_address_held <= axi_awaddr;
      aw_length_held <= axi_awlen;
      w_waiting <= axi_wvalid && !axi_wready;
      w_data_held <= axi_wdata;
      w_last_held <= axi_wlast;
      ar_waiting <= axi_arvalid && !axi_arready;
      ar_address_held <= axi_araddr;

      // WRITE ADDRESS
      if (axi_awvalid && axi_awready) begin
        burst_t burst;
        if (axi_awaddr[4:0] != 5'd0) begin
          report($sformatf("AWADDR %010h not beat aligned", axi_awaddr));
        end
        if (axi_awlen > 8'd15) begin
          report($sformatf("AWLEN %0d over 15", axi_awlen));
        end
        if (int'(axi_awaddr[11:0]) + (int'(axi_awlen) + 1) * 32 > 4096) begin
          report($sformatf("burst at %010h length %0d crosses 4 KB", axi_awaddr, axi_awlen + 1));
        end
        burst.address = axi_awaddr;
        burst.beats = int'(axi_awlen) + 1;
        write_bursts.push_back(burst);
      end

      // WRITE DATA
      if (axi_wvalid && axi_wready) begin
        write_beat_t beat;
        beat.data = axi_wdata;
        beat.last = axi_wlast;
        write_beats.push_back(beat);
      end

      // Complete bursts in order
      while (write_bursts.size() > 0 && write_beats.size() >= write_bursts[0].beats) begin
        burst_t burst;
        held_write_t write;
        burst = write_bursts.pop_front();
        write.due = cycle + 64'(write_hold_cycles);
        write.address = burst.address;
        write.beats = burst.beats;
        write.data = '0;
        for (int beat = 0; beat < burst.beats; beat++) begin
          write_beat_t data_beat;
          data_beat = write_beats.pop_front();
          if (data_beat.last !== (beat == burst.beats - 1)) begin
            report($sformatf("WLAST %b on beat %0d of %0d at %010h", data_beat.last, beat, burst.beats, burst.address));
          end
          write.data[256*beat +: 256] = data_beat.data;
        end
        if (write_hold_cycles == 0) begin
          land(write);
        end else begin
          held_writes.push_back(write);
        end
      end

      // Held writes land in order, and never while a read burst is outstanding
      while (held_writes.size() > 0 && held_writes[0].due <= cycle && read_beats.size() == 0) begin
        land(held_writes.pop_front());
      end

      // WRITE RESPONSE
      if (axi_bvalid && axi_bready) begin
        void'(responses.pop_front());
      end
      if (!axi_bvalid || axi_bready) begin
        if (responses.size() > 0 && responses[0].due <= cycle) begin
          axi_bvalid <= 1'b1;
          axi_bresp <= responses[0].response;
        end else begin
          axi_bvalid <= 1'b0;
        end
      end

      // READ ADDRESS
      if (axi_arvalid && axi_arready) begin
        logic [63:0] due;
        int unsigned error_beat;
        logic [1:0] error_response;
        if (axi_araddr[7:0] != 8'd0) begin
          report($sformatf("ARADDR %010h not tile aligned", axi_araddr));
        end
        if (axi_arlen != 8'd7) begin
          report($sformatf("ARLEN %0d, expected 7", axi_arlen));
        end
        // At most one error beat a burst
        error_response = draw_response(r_error_percent);
        error_beat = $urandom_range(FILL_BEATS - 1);
        due = cycle + 64'($urandom_range(r_delay_max, r_delay_min));
        if (read_beats.size() > 0 && read_beats[read_beats.size() - 1].due >= due) begin
          due = read_beats[read_beats.size() - 1].due + 1;
        end
        for (int beat = 0; beat < FILL_BEATS; beat++) begin
          read_beat_t data_beat;
          data_beat.due = due;
          data_beat.data = read_beat({axi_araddr[39:8], 8'h00} + 40'(32 * beat));
          data_beat.response = (beat == error_beat) ? error_response : 2'b00;
          data_beat.last = (beat == FILL_BEATS - 1);
          read_beats.push_back(data_beat);
        end
      end

      // READ DATA
      if (axi_rvalid && axi_rready) begin
        void'(read_beats.pop_front());
      end
      if (!axi_rvalid || axi_rready) begin
        if (read_beats.size() > 0 && read_beats[0].due <= cycle && draw(r_valid_percent)) begin
          axi_rvalid <= 1'b1;
          axi_rdata <= read_beats[0].data;
          axi_rresp <= read_beats[0].response;
          axi_rlast <= read_beats[0].last;
        end else begin
          axi_rvalid <= 1'b0;
          axi_rlast <= 1'b0;
        end
      end

      // READY DRAWS
      axi_awready <= draw(aw_ready_percent);
      axi_wready <= draw(w_ready_percent);
      axi_arready <= draw(ar_ready_percent);
    end
  end

endmodule
