// ---------------------------------------------------------------------------
// regs.sv    Register file, table access and pix side of the crossing
// ---------------------------------------------------------------------------

module regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        req_toggle,
  input  logic        req_write,
  input  logic [15:0] req_addr,
  input  logic [31:0] req_wdata,
  input  logic        ring_alive,
  output logic        ack_toggle,
  output logic        ack_error,
  output logic [31:0] ack_rdata,
  output logic        pix_alive,
  output logic        run,
  output logic        run_toggle,
  output logic [10:0] cfg_width,
  output logic [9:0]  cfg_height,
  output logic [10:0] cfg_dl_count,
  output logic [31:0] cfg_sp_weight,
  output logic [3:0]  cfg_sp_shift,
  output logic [31:0] cfg_tf_alpha,
  output logic [3:0]  cfg_tf_shift,
  output logic [19:0] cfg_plateau,
  output logic        cfg_polarity,
  input  logic        frame_start,
  input  logic [12:0] evt,
  input  logic [31:0] dl_counts,
  output logic        dl_tbl_req,
  output logic        dl_tbl_write,
  output logic        dl_tbl_raw,
  output logic [9:0]  dl_tbl_addr,
  output logic [31:0] dl_tbl_wdata,
  input  logic        dl_tbl_done,
  input  logic [31:0] dl_tbl_rdata,
  output logic        pal_tbl_req,
  output logic        pal_tbl_write,
  output logic [7:0]  pal_tbl_addr,
  output logic [23:0] pal_tbl_wdata,
  input  logic        pal_tbl_done,
  input  logic [23:0] pal_tbl_rdata
);

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  localparam logic [15:0] ADDR_ID        = 16'h0000;
  localparam logic [15:0] ADDR_CTRL      = 16'h0001;
  localparam logic [15:0] ADDR_FRAME     = 16'h0002;
  localparam logic [15:0] ADDR_DL_SIZE   = 16'h0003;
  localparam logic [15:0] ADDR_SP_WEIGHT = 16'h0004;
  localparam logic [15:0] ADDR_SP_SHIFT  = 16'h0005;
  localparam logic [15:0] ADDR_TF_ALPHA  = 16'h0006;
  localparam logic [15:0] ADDR_TF_SHIFT  = 16'h0007;
  localparam logic [15:0] ADDR_PLATEAU   = 16'h0008;
  localparam logic [15:0] ADDR_STATUS    = 16'h0009;
  localparam logic [15:0] ADDR_DL_COUNT  = 16'h000A;

  localparam logic [31:0] BLOCK_ID       = 32'h4B49_5350;
  localparam logic [10:0] WIDTH_RESET    = 11'd1024;
  localparam logic [9:0]  HEIGHT_RESET   = 10'd768;
  localparam logic [10:0] DL_SIZE_MAX    = 11'd1024;

  // ---------------------------------------------------------------------------
  // Clock gate
  // ---------------------------------------------------------------------------

  logic gated_clk;
  logic gate_enable;
  logic req_sync;
  logic req_seen;
  logic req_detect;
  logic table_busy;
  logic settling;

  assign gate_enable = (req_sync ^ req_seen) | req_detect | table_busy | settling |
                       run_toggle | frame_start | (|evt);

  clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ---------------------------------------------------------------------------
  // Request from ring_clk
  // ---------------------------------------------------------------------------

  logic       ring_alive_seen;
  logic [2:0] settle_count;
  logic       commit;

  // The synchronisers run on the ungated clock, so that a toggle can open
  // the gate.
  sync_2ff u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_toggle),
    .q     (req_sync)
  );

  sync_2ff u_ring_alive_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ring_alive),
    .q     (ring_alive_seen)
  );

  assign settling = ~settle_count[2];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= 3'd0;
      pix_alive    <= 1'b0;
    end else begin
      pix_alive <= 1'b1;
      if (settling) begin
        settle_count <= settle_count + 3'd1;
      end
    end
  end

  // The request is carried out one cycle after it is seen, and only if the
  // ring side still looks alive then. A ring reset clears the toggle and
  // ring_alive together, and their synchronisers can disagree by one cycle.
  assign commit = req_detect & ring_alive_seen;

  // For four cycles after reset, and while the ring side is seen in reset,
  // the last-seen toggle follows the synchroniser, so that a reset of either
  // side never looks like a request.

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      req_seen   <= 1'b0;
      req_detect <= 1'b0;
    end else if (settling | ~ring_alive_seen) begin
      req_seen   <= req_sync;
      req_detect <= 1'b0;
    end else if (req_detect) begin
      req_seen   <= ~req_seen;
      req_detect <= 1'b0;
    end else if (!table_busy) begin
      req_detect <= req_sync ^ req_seen;
    end
  end

  // ---------------------------------------------------------------------------
  // Access decode
  // ---------------------------------------------------------------------------

  localparam logic [3:0] TARGET_NONE      = 4'd0;
  localparam logic [3:0] TARGET_ID        = 4'd1;
  localparam logic [3:0] TARGET_CTRL      = 4'd2;
  localparam logic [3:0] TARGET_FRAME     = 4'd3;
  localparam logic [3:0] TARGET_DL_SIZE   = 4'd4;
  localparam logic [3:0] TARGET_SP_WEIGHT = 4'd5;
  localparam logic [3:0] TARGET_SP_SHIFT  = 4'd6;
  localparam logic [3:0] TARGET_TF_ALPHA  = 4'd7;
  localparam logic [3:0] TARGET_TF_SHIFT  = 4'd8;
  localparam logic [3:0] TARGET_PLATEAU   = 4'd9;
  localparam logic [3:0] TARGET_STATUS    = 4'd10;
  localparam logic [3:0] TARGET_DL_COUNT  = 4'd11;
  localparam logic [3:0] TARGET_DL        = 4'd12;
  localparam logic [3:0] TARGET_PAL       = 4'd13;

  logic        dl_raw;
  logic        polarity;
  logic [10:0] frame_width;
  logic [9:0]  frame_height;
  logic [10:0] dl_size;
  logic [31:0] sp_weight;
  logic [3:0]  sp_shift;
  logic [31:0] tf_alpha;
  logic [3:0]  tf_shift;
  logic [19:0] plateau;
  logic [12:0] status;

  logic [10:0] new_width;
  logic [9:0]  new_height;
  logic [10:0] new_dl_size;
  logic        frame_valid;
  logic        dl_size_valid;
  logic        detect_now;
  logic [3:0]  decoded;
  logic [3:0]  target;
  logic        value_valid;

  assign new_width     = req_wdata[10:0];
  assign new_height    = req_wdata[25:16];
  assign new_dl_size   = req_wdata[10:0];
  assign frame_valid   = ~new_width[0] & (new_width >= 11'd16) & (new_width <= 11'd1024) &
                         (new_height >= 10'd8) & (new_height <= 10'd768);
  assign dl_size_valid = new_dl_size <= DL_SIZE_MAX;
  assign detect_now    = ~settling & ring_alive_seen & ~req_detect & ~table_busy & (req_sync ^ req_seen);

  always_comb begin
    case (req_addr)
      ADDR_ID:        decoded = req_write ? TARGET_NONE : TARGET_ID;
      ADDR_CTRL:      decoded = TARGET_CTRL;
      ADDR_FRAME:     decoded = TARGET_FRAME;
      ADDR_DL_SIZE:   decoded = TARGET_DL_SIZE;
      ADDR_SP_WEIGHT: decoded = TARGET_SP_WEIGHT;
      ADDR_SP_SHIFT:  decoded = TARGET_SP_SHIFT;
      ADDR_TF_ALPHA:  decoded = TARGET_TF_ALPHA;
      ADDR_TF_SHIFT:  decoded = TARGET_TF_SHIFT;
      ADDR_PLATEAU:   decoded = TARGET_PLATEAU;
      ADDR_STATUS:    decoded = TARGET_STATUS;
      ADDR_DL_COUNT:  decoded = req_write ? TARGET_NONE : TARGET_DL_COUNT;
      default: begin
        if (req_addr[15:10] == 6'b000100) begin
          decoded = TARGET_DL;
        end else if (req_addr[15:8] == 8'h20) begin
          decoded = TARGET_PAL;
        end else begin
          decoded = TARGET_NONE;
        end
      end
    endcase
  end

  // The held request words have been stable since before the toggle left its
  // synchroniser, so the decode is registered at detection to keep the
  // address compare out of the commit cycle.
  always_ff @(posedge gated_clk) begin
    if (detect_now) begin
      target      <= decoded;
      value_valid <= ~req_write |
                     ((decoded != TARGET_FRAME) | frame_valid) &
                     ((decoded != TARGET_DL_SIZE) | dl_size_valid);
    end
  end

  // ---------------------------------------------------------------------------
  // Access outcome
  // ---------------------------------------------------------------------------

  logic        stopped_only;
  logic        table_access;
  logic        access_error;
  logic        write_enable;
  logic [31:0] read_value;

  assign stopped_only = (req_write & ((target == TARGET_FRAME) | (target == TARGET_DL_SIZE))) |
                        (target == TARGET_DL) | (target == TARGET_PAL);
  assign access_error = (target == TARGET_NONE) | ~value_valid | (stopped_only & run);
  assign table_access = ((target == TARGET_DL) | (target == TARGET_PAL)) & ~run;
  assign write_enable = commit & req_write & ~access_error;

  always_comb begin
    case (target)
      TARGET_ID:        read_value = BLOCK_ID;
      TARGET_CTRL:      read_value = {29'd0, polarity, dl_raw, run};
      TARGET_FRAME:     read_value = {6'd0, frame_height, 5'd0, frame_width};
      TARGET_DL_SIZE:   read_value = {21'd0, dl_size};
      TARGET_SP_WEIGHT: read_value = sp_weight;
      TARGET_SP_SHIFT:  read_value = {28'd0, sp_shift};
      TARGET_TF_ALPHA:  read_value = tf_alpha;
      TARGET_TF_SHIFT:  read_value = {28'd0, tf_shift};
      TARGET_PLATEAU:   read_value = {12'd0, plateau};
      TARGET_STATUS:    read_value = {19'd0, status};
      TARGET_DL_COUNT:  read_value = dl_counts;
      default:          read_value = 32'd0;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Control and settings
  // ---------------------------------------------------------------------------

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      run          <= 1'b0;
      dl_raw       <= 1'b0;
      polarity     <= 1'b0;
      frame_width  <= WIDTH_RESET;
      frame_height <= HEIGHT_RESET;
      dl_size      <= 11'd0;
      sp_weight    <= 32'd0;
      sp_shift     <= 4'd0;
      tf_alpha     <= 32'hFFFF_FFFF;
      tf_shift     <= 4'd0;
      plateau      <= 20'hF_FFFF;
    end else if (write_enable) begin
      case (target)
        TARGET_CTRL: begin
          run      <= req_wdata[0];
          dl_raw   <= req_wdata[1];
          polarity <= req_wdata[2];
        end
        TARGET_FRAME: begin
          frame_width  <= new_width;
          frame_height <= new_height;
        end
        TARGET_DL_SIZE: begin
          dl_size <= new_dl_size;
        end
        TARGET_SP_WEIGHT: begin
          sp_weight <= req_wdata;
        end
        TARGET_SP_SHIFT: begin
          sp_shift <= req_wdata[3:0];
        end
        TARGET_TF_ALPHA: begin
          tf_alpha <= req_wdata;
        end
        TARGET_TF_SHIFT: begin
          tf_shift <= req_wdata[3:0];
        end
        TARGET_PLATEAU: begin
          plateau <= req_wdata[19:0];
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      run_toggle <= 1'b0;
    end else begin
      run_toggle <= write_enable & (target == TARGET_CTRL) & (req_wdata[0] ^ run);
    end
  end

  assign cfg_width    = frame_width;
  assign cfg_height   = frame_height;
  assign cfg_dl_count = dl_size;

  // ---------------------------------------------------------------------------
  // Shadow copy at frame start
  // ---------------------------------------------------------------------------

  // A write in the cycle of the copy lands in the working register only, so
  // it reaches the units one frame later.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_sp_weight <= 32'd0;
      cfg_sp_shift  <= 4'd0;
      cfg_tf_alpha  <= 32'hFFFF_FFFF;
      cfg_tf_shift  <= 4'd0;
      cfg_plateau   <= 20'hF_FFFF;
      cfg_polarity  <= 1'b0;
    end else if (frame_start) begin
      cfg_sp_weight <= sp_weight;
      cfg_sp_shift  <= sp_shift;
      cfg_tf_alpha  <= tf_alpha;
      cfg_tf_shift  <= tf_shift;
      cfg_plateau   <= plateau;
      cfg_polarity  <= polarity;
    end
  end

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------

  logic [12:0] status_clear;

  assign status_clear = (write_enable & (target == TARGET_STATUS)) ? req_wdata[12:0] : 13'd0;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= 13'd0;
    end else begin
      status <= (status & ~status_clear) | evt;
    end
  end

  // ---------------------------------------------------------------------------
  // Table access
  // ---------------------------------------------------------------------------

  logic        table_pal;
  logic        table_done;
  logic        table_write;
  logic [9:0]  table_addr;
  logic [31:0] table_wdata;

  assign table_done = table_busy & (table_pal ? pal_tbl_done : dl_tbl_done);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      table_busy  <= 1'b0;
      table_pal   <= 1'b0;
      table_write <= 1'b0;
      dl_tbl_req  <= 1'b0;
      dl_tbl_raw  <= 1'b0;
      pal_tbl_req <= 1'b0;
    end else begin
      dl_tbl_req  <= commit & table_access & (target == TARGET_DL);
      pal_tbl_req <= commit & table_access & (target == TARGET_PAL);
      if (commit & table_access) begin
        table_busy  <= 1'b1;
        table_pal   <= target == TARGET_PAL;
        table_write <= req_write;
        dl_tbl_raw  <= dl_raw;
      end else if (table_done) begin
        table_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (commit & table_access) begin
      table_addr  <= req_addr[9:0];
      table_wdata <= req_wdata;
    end
  end

  assign dl_tbl_write  = table_write;
  assign dl_tbl_addr   = table_addr;
  assign dl_tbl_wdata  = table_wdata;
  assign pal_tbl_write = table_write;
  assign pal_tbl_addr  = table_addr[7:0];
  assign pal_tbl_wdata = table_wdata[23:0];

  // ---------------------------------------------------------------------------
  // Acknowledge to ring_clk
  // ---------------------------------------------------------------------------

  logic register_reply;

  assign register_reply = commit & ~table_access;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_toggle <= 1'b0;
    end else if (register_reply | table_done) begin
      ack_toggle <= ~ack_toggle;
    end
  end

  // Held words change only with the toggle and have no reset, so a pix
  // reset never alters a word that the ring side may be sampling.
  always_ff @(posedge gated_clk) begin
    if (register_reply) begin
      ack_error <= access_error;
      ack_rdata <= read_value;
    end else if (table_done) begin
      ack_error <= 1'b0;
      ack_rdata <= table_pal ? {8'd0, pal_tbl_rdata} : dl_tbl_rdata;
    end
  end

endmodule
