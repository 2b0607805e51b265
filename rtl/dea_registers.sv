// AHB-Lite slave with the control and status registers. Local registers
// answer without wait states. CONTROL writes and core reads go through the
// crossing and hold the bus with wait states until the core has answered,
// or end in an ERROR if the core is seen in reset. HREADYOUT and HRESP come
// straight from the state register.
module dea_registers (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_irq,

  output logic        request,
  output logic        req_start,
  output logic        req_abort,
  output logic        req_release,
  output logic        req_read,
  output logic [11:0] req_addr,
  output logic [16:0] config_word,
  output logic [15:0] band1_word,
  output logic [15:0] band2_word,
  output logic [23:0] pivot_floor_word,
  input  logic        channel_free,
  input  logic        response,
  input  logic        response_error,
  input  logic [31:0] response_data,
  input  logic        core_in_reset,
  input  logic        core_busy,
  input  logic        core_held,
  input  logic        done_event,
  input  logic        aborted_event
);

  localparam logic [31:0] ID_VALUE = 32'h0DEA_0001;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_CONTROL,
    STATE_COMMAND,
    STATE_CORE_READ,
    STATE_WAIT,
    STATE_FINISH,
    STATE_ERROR1,
    STATE_ERROR2
  } state_t;

  state_t      state_q;
  logic        local_read_q;
  logic        local_write_q;
  logic [3:0]  index_q;
  logic [11:0] core_addr_q;
  logic        core_read_q;
  logic        control_start_q;
  logic        control_abort_q;
  logic        control_release_q;

  logic [16:0] config_q;
  logic [15:0] band1_q;
  logic [15:0] band2_q;
  logic [23:0] floor_q;
  logic [2:0]  irq_enable_q;
  logic [2:0]  irq_status_q;
  logic        done_q;
  logic        aborted_q;
  logic        refused_q;

  logic        accept;
  logic        size_error;
  logic        local_hit;
  logic        counter_hit;
  logic        result_hit;
  logic        bad_transfer;
  logic        core_hit;
  logic        control_write;
  logic        config_invalid;
  logic        refuse;
  logic        start_ok;
  logic        send;
  logic        decide;
  logic [2:0]  irq_set;

  // address phase decode
  assign accept = ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign size_error = ahb_hsize != 3'd2 || ahb_haddr[1:0] != 2'd0;
  assign local_hit = ahb_haddr[15:6] == 10'd0 && ahb_haddr[5:2] <= 4'd8;
  assign counter_hit = ahb_haddr[15:4] == 12'h004 && ahb_haddr[3:2] != 2'd3;
  assign result_hit = ahb_haddr[15:13] == 3'b001;
  assign core_hit = counter_hit || result_hit;
  assign bad_transfer = size_error || !(local_hit || core_hit) || (core_hit && core_in_reset);
  assign control_write = local_hit && ahb_haddr[5:2] == 4'd1 && ahb_hwrite;

  // command decision, with CONTROL's bits latched
  assign config_invalid = config_q[4:0] < 5'd3 || config_q[4:0] > 5'd16 || config_q[15:12] > 4'd8;
  assign refuse = control_start_q && (core_busy || config_invalid);
  assign start_ok = control_start_q && !refuse;
  assign send = start_ok || control_abort_q || control_release_q;
  assign decide = state_q == STATE_COMMAND && !core_in_reset && channel_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= STATE_IDLE;
      local_read_q <= 1'b0;
      local_write_q <= 1'b0;
      core_read_q <= 1'b0;
    end else begin
      if (accept) begin
        local_read_q <= !size_error && local_hit && !ahb_hwrite;
        local_write_q <= !size_error && local_hit && ahb_hwrite && !control_write;
        core_read_q <= !bad_transfer && core_hit && !ahb_hwrite;
      end else if (ahb_hready) begin
        local_read_q <= 1'b0;
        local_write_q <= 1'b0;
        core_read_q <= 1'b0;
      end

      case (state_q)
        STATE_CONTROL: begin
          state_q <= STATE_COMMAND;
        end
        STATE_COMMAND: begin
          if (core_in_reset && control_start_q) begin
            state_q <= STATE_ERROR1;
          end else if (core_in_reset) begin
            state_q <= STATE_FINISH;
          end else if (decide && send) begin
            state_q <= STATE_WAIT;
          end else if (decide) begin
            state_q <= STATE_FINISH;
          end
        end
        STATE_CORE_READ: begin
          if (core_in_reset) begin
            state_q <= STATE_ERROR1;
          end else if (channel_free) begin
            state_q <= STATE_WAIT;
          end
        end
        STATE_WAIT: begin
          if (response_error) begin
            state_q <= STATE_ERROR1;
          end else if (response) begin
            state_q <= STATE_FINISH;
          end
        end
        STATE_ERROR1: begin
          state_q <= STATE_ERROR2;
        end
        default: begin
          if (accept && bad_transfer) begin
            state_q <= STATE_ERROR1;
          end else if (accept && control_write) begin
            state_q <= STATE_CONTROL;
          end else if (accept && core_hit && !ahb_hwrite) begin
            state_q <= STATE_CORE_READ;
          end else begin
            state_q <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      index_q <= ahb_haddr[5:2];
      core_addr_q <= ahb_haddr[13:2];
    end
    if (state_q == STATE_CONTROL) begin
      control_start_q <= ahb_hwdata[0];
      control_abort_q <= ahb_hwdata[1];
      control_release_q <= ahb_hwdata[2];
    end
  end

  assign ahb_hreadyout = state_q == STATE_IDLE || state_q == STATE_FINISH || state_q == STATE_ERROR2;
  assign ahb_hresp = state_q == STATE_ERROR1 || state_q == STATE_ERROR2;

  // requests to the core
  assign request = (decide && send) || (state_q == STATE_CORE_READ && !core_in_reset && channel_free);
  assign req_start = decide && start_ok;
  assign req_abort = decide && control_abort_q;
  assign req_release = decide && control_release_q;
  assign req_read = state_q == STATE_CORE_READ;
  assign req_addr = core_addr_q;

  // writable registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_q <= 17'h05008;
      band1_q <= 16'hFF00;
      band2_q <= 16'hFF00;
      floor_q <= 24'h000100;
      irq_enable_q <= 3'd0;
    end else if (local_write_q) begin
      case (index_q)
        4'd4: irq_enable_q <= ahb_hwdata[2:0];
        4'd5: config_q <= ahb_hwdata[16:0];
        4'd6: band1_q <= ahb_hwdata[15:0];
        4'd7: band2_q <= ahb_hwdata[15:0];
        4'd8: floor_q <= ahb_hwdata[23:0];
        default: begin
        end
      endcase
    end
  end

  assign config_word = config_q;
  assign band1_word = band1_q;
  assign band2_word = band2_q;
  assign pivot_floor_word = floor_q;

  // status and interrupts
  // An event in the same cycle as a write-one-to-clear wins, so none is lost.
  assign irq_set = {decide && refuse, aborted_event, done_event};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_q <= 1'b0;
      aborted_q <= 1'b0;
      refused_q <= 1'b0;
      irq_status_q <= 3'd0;
    end else begin
      if (decide && start_ok) begin
        done_q <= 1'b0;
        aborted_q <= 1'b0;
        refused_q <= 1'b0;
      end
      if (decide && refuse) begin
        refused_q <= 1'b1;
      end
      if (done_event) begin
        done_q <= 1'b1;
      end
      if (aborted_event) begin
        aborted_q <= 1'b1;
      end
      if (local_write_q && index_q == 4'd3) begin
        irq_status_q <= (irq_status_q & ~ahb_hwdata[2:0]) | irq_set;
      end else begin
        irq_status_q <= irq_status_q | irq_set;
      end
    end
  end

  assign ahb_irq = |(irq_status_q & irq_enable_q);

  // read data
  always_comb begin
    ahb_hrdata = 32'd0;
    if (state_q == STATE_FINISH && core_read_q) begin
      ahb_hrdata = response_data;
    end else if (local_read_q) begin
      case (index_q)
        4'd0: ahb_hrdata = ID_VALUE;
        4'd2: ahb_hrdata = {26'd0, core_in_reset, core_held, refused_q, aborted_q, done_q, core_busy};
        4'd3: ahb_hrdata = {29'd0, irq_status_q};
        4'd4: ahb_hrdata = {29'd0, irq_enable_q};
        4'd5: ahb_hrdata = {15'd0, config_q};
        4'd6: ahb_hrdata = {16'd0, band1_q};
        4'd7: ahb_hrdata = {16'd0, band2_q};
        4'd8: ahb_hrdata = {8'd0, floor_q};
        default: ahb_hrdata = 32'd0;
      endcase
    end
  end

endmodule
