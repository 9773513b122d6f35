// AHB-Lite register slave on hclk with its configuration, status and counters on clk
module ahb_regs (
  input  logic        hclk,
  input  logic        hresetn,              // raw AHB reset, synchronized here
  input  logic        clk,
  input  logic        rst_n,                // clk reset, already synchronized
  input  logic        test_mode,
  input  logic        scan_en,

  // AHB-Lite, address bits above 11 are decoded by the interconnect
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [4:0]  hwdata,               // no register field lies above bit 4
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,

  // Events and status on clk
  input  logic [23:0] count_add,            // counter n at [2n+1:2n], from DEMAND_HITS on
  input  logic        error_valid,
  input  logic [29:0] error_line,
  input  logic        error_kind,           // 0 parity, 1 fill error
  input  logic        status_ready,
  input  logic        status_init,
  input  logic        status_drain,
  input  logic        status_mbist_busy,
  input  logic [4:0]  status_mq_occupancy,
  input  logic [3:0]  status_pf_entries,

  // Configuration on clk
  output logic        cfg_pf_enable,
  output logic        cfg_dbp_enable,
  output logic [3:0]  cfg_dead_threshold,
  output logic [3:0]  cfg_issue_interval,
  output logic [2:0]  cfg_bank_cap,
  output logic        cfg_inject_arm,
  output logic [3:0]  cfg_inject_way,
  input  logic        inject_done
);

  localparam int COUNTERS = 12;
  localparam logic [31:0] ID_VALUE = 32'h5046_4501;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ = 2'b11;
  localparam logic [2:0] HSIZE_WORD = 3'b010;
  localparam logic [3:0] CLK_DOWN_LIMIT = 4'd15;

  // Word addresses (byte address divided by 4)
  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_CLK_UP = 10'h001;
  localparam logic [4:0] WORD_CTRL = 5'h04;
  localparam logic [4:0] WORD_ISSUE_INTERVAL = 5'h05;
  localparam logic [4:0] WORD_BANK_CAP = 5'h06;
  localparam logic [4:0] WORD_DEAD_THRESHOLD = 5'h07;
  localparam logic [4:0] WORD_STATUS = 5'h08;
  localparam logic [4:0] WORD_FIRST_COUNTER = 5'h0C;
  localparam logic [4:0] WORD_LAST_COUNTER = 5'h17;
  localparam logic [4:0] WORD_ERROR_LOG = 5'h18;
  localparam logic [4:0] WORD_ERROR_INJECT = 5'h19;
  localparam logic [4:0] WORD_COUNTER_CLEAR = 5'h1B;

  typedef enum logic [2:0] {
    AHB_IDLE         = 3'd0,
    AHB_ERROR_FIRST  = 3'd1,
    AHB_ERROR_SECOND = 3'd2,
    AHB_CROSS_START  = 3'd3,
    AHB_CROSS_WAIT   = 3'd4,
    AHB_RESUME       = 3'd5              // reset state, left at the first edge after the release
  } ahb_state_t;

  // hclk side
  logic        hrst_n;
  logic        ack_sync;
  logic        clk_up_sync;
  ahb_state_t  ahb_state;
  logic        slave_ready;
  logic        slave_error;
  logic        transfer;
  logic        bad_access;
  logic [9:0]  word;
  logic        clk_register;
  logic        accepting;
  logic        address_load;
  logic        deferred;             // transfer taken in reset, not yet served
  logic        data_open;            // this slave owns the data phase on the bus
  logic        raised;               // the open transfer's request has reached req
  logic        performed;            // the last request ended with an acknowledge
  logic        resume;
  logic        resume_wait;
  logic        resume_done;
  logic        resume_error;
  logic [4:0]  access_index;
  logic        access_write;
  logic        access_bad;
  logic        access_clk;
  logic        access_id;
  logic        access_clk_up;
  logic        start;
  logic        start_bad;
  logic        start_clk;
  logic        start_write;
  logic        start_id;
  logic        start_clk_up;
  logic [31:0] local_rdata;
  logic        raise;
  logic        waiting;
  logic        req;
  logic [3:0]  clk_down_count;
  logic        clk_down;
  logic        hold_clk;
  logic [4:0]  hold_index;
  logic        hold_write;
  logic [4:0]  hold_wdata;

  // clk side
  logic        req_sync;
  logic        clk_up;
  logic        capture;
  logic        capture_clk;
  logic [4:0]  request_index;
  logic        request_write;
  logic [4:0]  request_wdata;
  logic        execute;
  logic        write_strobe;
  logic        ack;
  logic [31:0] read_value;
  logic        read_clk;
  logic [31:0] read_hold;
  logic        clear_pulse;
  logic [1:0]  ctrl;
  logic [12:0] status_sample;
  logic [23:0] count_add_q;
  logic [31:0] counter [COUNTERS];
  logic [3:0]  counter_select;
  logic        log_enable;
  logic        log_clk;
  logic [31:0] error_log;

  // HCLK RESET AND CROSSINGS
  reset_sync u_hreset_sync (
    .clk       (hclk),
    .rst_in_n  (hresetn),
    .test_mode (test_mode),
    .rst_out_n (hrst_n)
  );

  sync_2ff #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk (hclk),
    .d   (ack),
    .q   (ack_sync)
  );

  sync_2ff #(
    .WIDTH (1)
  ) u_clk_up_sync (
    .clk (hclk),
    .d   (clk_up),
    .q   (clk_up_sync)
  );

  // ADDRESS PHASE DECODE
  assign transfer = hsel & hready & ((htrans == HTRANS_NONSEQ) | (htrans == HTRANS_SEQ));
  assign bad_access = (hsize != HSIZE_WORD) | (haddr[1:0] != 2'b00);
  assign word = haddr[11:2];

  always_comb begin
    clk_register = 1'b0;
    if (word[9:5] == 5'd0) begin
      case (word[4:0])
        WORD_CTRL,
        WORD_ISSUE_INTERVAL,
        WORD_BANK_CAP,
        WORD_DEAD_THRESHOLD,
        WORD_STATUS,
        WORD_ERROR_LOG,
        WORD_ERROR_INJECT,
        WORD_COUNTER_CLEAR: clk_register = 1'b1;
        default:            clk_register = (word[4:0] >= WORD_FIRST_COUNTER) && (word[4:0] <= WORD_LAST_COUNTER);
      endcase
    end
  end

  // ADDRESS PHASE HOLD
  // Loaded whenever the slave is addressed, hready or not, so that it holds every transfer that
  // deferred takes. hready can follow hreadyout, which falls with hresetn at any time.
  assign accepting = (ahb_state == AHB_IDLE) | (ahb_state == AHB_ERROR_SECOND) | (ahb_state == AHB_RESUME);
  assign address_load = accepting & ~deferred & hsel & htrans[1];

  always_ff @(posedge hclk) begin
    if (address_load) begin
      access_index <= haddr[6:2];
      access_write <= hwrite;
      access_bad <= bad_access;
      access_clk <= clk_register;
      access_id <= (word == WORD_ID);
      access_clk_up <= (word == WORD_CLK_UP);
    end
  end

  // deferred has no reset, so a transfer taken while the slave is in reset waits through it and
  // is served at the first edge after the release. It stays set while hready is low, as it is
  // once the data phase is this slave's.
  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      deferred <= (transfer & accepting & ~deferred) | (deferred & ~hready);
    end else if (accepting) begin
      deferred <= 1'b0;
    end
  end

  // TRANSFER START
  assign start = deferred | transfer;
  assign start_bad = deferred ? access_bad : bad_access;
  assign start_clk = deferred ? access_clk : clk_register;
  assign start_write = deferred ? access_write : hwrite;
  assign start_id = deferred ? access_id : (word == WORD_ID);
  assign start_clk_up = deferred ? access_clk_up : (word == WORD_CLK_UP);

  always_comb begin
    if (start_id) begin
      local_rdata = ID_VALUE;
    end else if (start_clk_up) begin
      local_rdata = {31'd0, clk_up_sync};
    end else begin
      local_rdata = 32'd0;
    end
  end

  // DATA PHASE ACROSS A RESET
  // A master that is not reset by hresetn keeps an open data phase through it. These flops have no
  // reset and follow the bus, so the slave answers that transfer after the release: data_open
  // tracks ahb_hready as the interconnect does, raised and performed follow req, which resolves
  // a racing reset edge by itself.
  always_ff @(posedge hclk) begin
    if (hready) begin
      data_open <= transfer;
    end
  end

  always_ff @(posedge hclk) begin
    if (req) begin
      raised <= 1'b1;
    end else if (hready) begin
      raised <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (req) begin
      performed <= ack_sync;
    end
  end

  // At the first edge after the release, a data phase still open and not deferred was interrupted.
  // Its request is waited for if it is still up, answered OKAY with its read data if the clk side
  // acknowledged it, and otherwise answered ERROR, since the clk side never saw it.
  assign resume = (ahb_state == AHB_RESUME) & data_open & ~deferred;
  assign resume_wait = resume & raised & req;
  assign resume_done = resume & raised & ~req & performed;
  assign resume_error = resume & ~resume_wait & ~resume_done;

  // AHB STATE MACHINE
  assign raise = hrst_n & (ahb_state == AHB_CROSS_START) & clk_up_sync & ~req & ~ack_sync;

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      ahb_state <= AHB_RESUME;
      slave_ready <= 1'b0;
      slave_error <= 1'b0;
      hrdata <= 32'd0;
    end else begin
      case (ahb_state)
        AHB_IDLE,
        AHB_ERROR_SECOND,
        AHB_RESUME: begin
          ahb_state <= AHB_IDLE;
          slave_ready <= 1'b1;
          slave_error <= 1'b0;
          if (resume_wait) begin
            ahb_state <= AHB_CROSS_WAIT;
            slave_ready <= 1'b0;
          end else if (resume_done) begin
            if (!hold_write) begin
              hrdata <= read_hold;
            end
          end else if (resume_error) begin
            ahb_state <= AHB_ERROR_FIRST;
            slave_ready <= 1'b0;
            slave_error <= 1'b1;
          end else if (start) begin
            if (start_bad || (start_clk && !clk_up_sync)) begin
              ahb_state <= AHB_ERROR_FIRST;
              slave_ready <= 1'b0;
              slave_error <= 1'b1;
            end else if (start_clk) begin
              ahb_state <= AHB_CROSS_START;
              slave_ready <= 1'b0;
            end else if (!start_write) begin
              hrdata <= local_rdata;
            end
          end
        end

        AHB_ERROR_FIRST: begin
          ahb_state <= AHB_ERROR_SECOND;
          slave_ready <= 1'b1;
        end

        AHB_CROSS_START: begin
          if (!clk_up_sync) begin
            ahb_state <= AHB_ERROR_FIRST;
            slave_error <= 1'b1;
          end else if (raise) begin
            ahb_state <= AHB_CROSS_WAIT;
          end
        end

        AHB_CROSS_WAIT: begin
          if (ack_sync) begin
            ahb_state <= AHB_IDLE;
            slave_ready <= 1'b1;
            if (!hold_write) begin
              hrdata <= read_hold;
            end
          end else if (clk_down) begin
            ahb_state <= AHB_ERROR_FIRST;
            slave_error <= 1'b1;
          end
        end

        default: begin
          ahb_state <= AHB_IDLE;
        end
      endcase
    end
  end

  // hrst_n asserts at once with hresetn, so no data phase ends while the slave is in reset, except
  // that the second cycle of an ERROR, with both flops high, runs to its edge: AHB-Lite allows
  // nothing between the two cycles.
  assign hreadyout = slave_ready & (hrst_n | slave_error);
  assign hresp = slave_error & (hrst_n | slave_ready);

  // REQUEST TO CLK
  // A request is given up only after clk_up has read low for 16 hclk cycles. A shorter low
  // reading can be a reset that ended before the request reached clk, which may still be
  // served, so the answer waits for the clk side.
  always_ff @(posedge hclk) begin
    if (!hrst_n || clk_up_sync) begin
      clk_down_count <= 4'd0;
    end else if (clk_down_count != CLK_DOWN_LIMIT) begin
      clk_down_count <= clk_down_count + 4'd1;
    end
  end

  assign clk_down = ~clk_up_sync & (clk_down_count == CLK_DOWN_LIMIT);

  // req has no reset: a transfer in flight when hresetn asserts runs to its end, and the
  // holding registers keep their values, so the clk side never writes a reset value. At
  // power-up the clk side stays down while req is high, and clk_down then clears req.
  always_ff @(posedge hclk) begin
    if (raise) begin
      req <= 1'b1;
    end else if (ack_sync || clk_down) begin
      req <= 1'b0;
    end
  end

  // The holding registers load on every edge at which a request may rise, from flops alone. raise
  // also depends on hrst_n, which can fall in the setup window of that edge, so req alone decides
  // and the holding registers hold the waiting transfer either way.
  assign waiting = (ahb_state == AHB_CROSS_START) & ~req & ~ack_sync;

  clock_gate u_hold_gate (
    .clk         (hclk),
    .enable      (waiting),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_index <= access_index;
    hold_write <= access_write;
    hold_wdata <= hwdata;
  end

  // CLK SIDE OF THE HANDSHAKE
  sync_2ff #(
    .WIDTH (1)
  ) u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_sync)
  );

  // clk_up rises only once the request line is seen low, so a request left over from before
  // a reset of clk is never served.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clk_up <= 1'b0;
    end else if (!req_sync) begin
      clk_up <= 1'b1;
    end
  end

  assign capture = clk_up & req_sync & ~ack & ~execute;

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    request_index <= hold_index;
    request_write <= hold_write;
    request_wdata <= hold_wdata;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      execute <= 1'b0;
      ack <= 1'b0;
    end else begin
      execute <= capture;
      if (execute) begin
        ack <= 1'b1;
      end else if (!req_sync) begin
        ack <= 1'b0;
      end
    end
  end

  assign write_strobe = execute & request_write;

  // CONFIGURATION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl <= 2'b11;
      cfg_issue_interval <= 4'd8;
      cfg_bank_cap <= 3'd2;
      cfg_dead_threshold <= 4'd8;
      cfg_inject_arm <= 1'b0;
      cfg_inject_way <= 4'd0;
      clear_pulse <= 1'b0;
    end else begin
      clear_pulse <= write_strobe & (request_index == WORD_COUNTER_CLEAR);
      if (write_strobe && request_index == WORD_CTRL) begin
        ctrl <= request_wdata[1:0];
      end
      if (write_strobe && request_index == WORD_ISSUE_INTERVAL) begin
        cfg_issue_interval <= request_wdata[3:0];
      end
      if (write_strobe && request_index == WORD_BANK_CAP) begin
        cfg_bank_cap <= request_wdata[2:0];
      end
      if (write_strobe && request_index == WORD_DEAD_THRESHOLD) begin
        cfg_dead_threshold <= request_wdata[3:0];
      end
      // A write in the cycle of inject_done arms a new injection.
      if (write_strobe && request_index == WORD_ERROR_INJECT) begin
        cfg_inject_arm <= request_wdata[0];
        cfg_inject_way <= request_wdata[4:1];
      end else if (inject_done) begin
        cfg_inject_arm <= 1'b0;
      end
    end
  end

  assign cfg_pf_enable = ctrl[0];
  assign cfg_dbp_enable = ctrl[1];

  // STATUS
  always_ff @(posedge clk) begin
    status_sample <= {status_pf_entries, status_mq_occupancy, status_mbist_busy, status_drain, status_init, status_ready};
  end

  // EVENT COUNTERS
  // The upper 30 bits only ever add the carry out of the low two, so they take a prefix AND of their
  // own bits (five gate levels) instead of a ripple carry through 32 bits.
  function automatic logic [31:0] counter_step(input logic [31:0] value, input logic [1:0] add);
    logic [2:0]  low;
    logic [29:0] ones;
    low = {1'b0, value[1:0]} + {1'b0, add};
    ones = value[31:2];
    for (int span = 1; span < 30; span = span * 2) begin
      ones = ones & ((ones << span) | ((30'd1 << span) - 30'd1));
    end
    return {value[31:2] ^ ({ones[28:0], 1'b1} & {30{low[2]}}), low[1:0]};
  endfunction

  // Events are registered once before the add. A clear keeps the events of its own cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_add_q <= 24'd0;
    end else begin
      count_add_q <= count_add;
    end
  end

  // Each counter's low four bits change only on an event of its own, and its upper 28 bits only on a
  // carry out of the low four; both change on the reset and the clear. Each part is behind a gate
  // that opens on those conditions.
  for (genvar n = 0; n < COUNTERS; n++) begin : g_counter
    logic [31:0] next;
    logic [2:0]  low_sum;
    logic        low_clk;
    logic        high_clk;
    logic [3:0]  low_q;
    logic [27:0] high_q;

    assign next = clear_pulse ? {30'd0, count_add_q[2*n +: 2]} : counter_step(counter[n], count_add_q[2*n +: 2]);
    assign low_sum = {1'b0, counter[n][1:0]} + {1'b0, count_add_q[2*n +: 2]};

    clock_gate u_low_gate (
      .clk         (clk),
      .enable      (~rst_n | clear_pulse | (count_add_q[2*n +: 2] != 2'd0)),
      .test_enable (scan_en),
      .gated_clk   (low_clk)
    );

    clock_gate u_high_gate (
      .clk         (clk),
      .enable      (~rst_n | clear_pulse | (low_sum[2] & counter[n][2] & counter[n][3])),
      .test_enable (scan_en),
      .gated_clk   (high_clk)
    );

    always_ff @(posedge low_clk) begin
      if (!rst_n) begin
        low_q <= 4'd0;
      end else begin
        low_q <= next[3:0];
      end
    end

    always_ff @(posedge high_clk) begin
      if (!rst_n) begin
        high_q <= 28'd0;
      end else begin
        high_q <= next[31:4];
      end
    end

    assign counter[n] = {high_q, low_q};
  end

  // ERROR LOG
  assign log_enable = error_valid | clear_pulse | ~rst_n;

  clock_gate u_log_gate (
    .clk         (clk),
    .enable      (log_enable),
    .test_enable (scan_en),
    .gated_clk   (log_clk)
  );

  always_ff @(posedge log_clk) begin
    if (!rst_n) begin
      error_log <= 32'd0;
    end else if (error_valid) begin
      error_log <= {1'b1, error_kind, error_line};
    end else if (clear_pulse) begin
      error_log <= 32'd0;
    end
  end

  // READ DATA
  assign counter_select = 4'(request_index - WORD_FIRST_COUNTER);

  always_comb begin
    case (request_index)
      WORD_CTRL:           read_value = {30'd0, ctrl};
      WORD_ISSUE_INTERVAL: read_value = {28'd0, cfg_issue_interval};
      WORD_BANK_CAP:       read_value = {29'd0, cfg_bank_cap};
      WORD_DEAD_THRESHOLD: read_value = {28'd0, cfg_dead_threshold};
      WORD_STATUS:         read_value = {19'd0, status_sample};
      WORD_ERROR_LOG:      read_value = error_log;
      WORD_ERROR_INJECT:   read_value = {27'd0, cfg_inject_way, cfg_inject_arm};
      default: begin
        if ((request_index >= WORD_FIRST_COUNTER) && (request_index <= WORD_LAST_COUNTER)) begin
          read_value = counter[counter_select];
        end else begin
          read_value = 32'd0;
        end
      end
    endcase
  end

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (execute & ~request_write),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_hold <= read_value;
  end

endmodule
