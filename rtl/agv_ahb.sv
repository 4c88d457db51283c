module agv_ahb #(
  parameter int NUM_LANES = 4
) (
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  input  logic        core_rst_fab_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        fab_rst_core_n,
  input  logic        scan_en,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic        ahb_hmastlock,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        irq,
  output logic        cfg_model_h,
  output logic [23:0] cfg_threshold,
  output logic [15:0] cfg_max_hyp,
  output logic [31:0] cfg_seed,
  output logic        creg_req,
  output logic        creg_write,
  output logic [5:0]  creg_addr,
  output logic [31:0] creg_wdata,
  input  logic        creg_ack,
  input  logic [31:0] creg_rdata,
  input  logic        evt_job_done,
  input  logic        evt_bist_done
);

  localparam logic [31:0] ID_VALUE = 32'h4147_5601;
  localparam logic [31:0] INFO_VALUE = {12'd0, 12'd2048, 4'd8, 4'(NUM_LANES)};
  localparam logic [23:0] THRESHOLD_RESET = 24'h00_0400;
  localparam logic [15:0] MAX_HYP_RESET = 16'h0400;
  localparam logic [31:0] SEED_RESET = 32'h2545_F491;

  // word indexes
  localparam logic [5:0] ID = 6'd0;
  localparam logic [5:0] INFO = 6'd1;
  localparam logic [5:0] CONFIG = 6'd2;
  localparam logic [5:0] THRESHOLD = 6'd3;
  localparam logic [5:0] MAX_HYP = 6'd4;
  localparam logic [5:0] SEED = 6'd5;
  localparam logic [5:0] IRQ_STATUS = 6'd6;
  localparam logic [5:0] IRQ_ENABLE = 6'd7;
  localparam logic [5:0] FIRST_CORE = 6'd8;
  localparam logic [5:0] LAST_CORE = 6'd21;

  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    CORE,
    ERROR
  } state_t;

  // fabric side
  state_t      state;
  logic        take;
  logic        wide_address;
  logic [5:0]  address;
  logic        write;
  logic        write_pending;
  logic        core_side;
  logic        core_ready;
  logic        fab_link_rst_n;
  logic [31:0] fabric_rdata;

  logic        model_h;
  logic [23:0] threshold;
  logic [15:0] max_hyp;
  logic [31:0] seed;
  logic [1:0]  irq_status;
  logic [1:0]  irq_enable;
  logic        config_write;

  logic        access_req;
  logic        access_ack_sync;
  logic [31:0] access_wdata;

  logic        copy_dirty;
  logic        copy_req;
  logic        copy_ack_sync;
  logic        copy_launch;
  logic        shadow_clk;
  logic        shadow_model_h;
  logic [23:0] shadow_threshold;
  logic [15:0] shadow_max_hyp;
  logic [31:0] shadow_seed;

  logic        event_req_sync;
  logic        event_ack;
  logic [1:0]  event_set;

  // core side
  logic        core_link_rst_n;
  logic        access_req_sync;
  logic        access_busy;
  logic        access_ack;
  logic        access_start;
  logic        field_clk;
  logic        access_rdata_clk;
  logic [31:0] access_rdata;

  logic        copy_req_sync;
  logic        copy_ack;
  logic        copy_take;
  logic        config_clk;

  logic        event_ack_sync;
  logic        event_req;
  logic [1:0]  event_pending;
  logic [1:0]  event_bits;
  logic        event_launch;

  // transfer decode
  // only haddr[7:5] is tested before a register, so every access outside the fabric
  // registers gets a first wait state in which the registered address is decoded
  assign take = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign wide_address = |ahb_haddr[7:5];
  assign core_side = (address >= FIRST_CORE) && (address <= LAST_CORE);
  assign fab_link_rst_n = fab_rst_n & core_rst_fab_n;
  assign core_ready = core_rst_fab_n;

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      address <= 6'd0;
      write <= 1'b0;
    end else if (take && (state == IDLE)) begin
      address <= ahb_haddr[7:2];
      write <= ahb_hwrite;
    end
  end

  // slave state
  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      state <= IDLE;
      write_pending <= 1'b0;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      ahb_hrdata <= 32'd0;
      access_req <= 1'b0;
      access_wdata <= 32'd0;
    end else begin
      write_pending <= 1'b0;
      case (state)
        IDLE: begin
          ahb_hresp <= 1'b0;
          if (take && (!ahb_hwrite || wide_address)) begin
            ahb_hreadyout <= 1'b0;
            state <= DECODE;
          end else begin
            ahb_hreadyout <= 1'b1;
            write_pending <= take;
          end
        end
        DECODE: begin
          if (!core_side) begin
            ahb_hrdata <= fabric_rdata;
            ahb_hreadyout <= 1'b1;
            state <= IDLE;
          end else if (!core_ready) begin
            ahb_hresp <= 1'b1;
            state <= ERROR;
          end else begin
            state <= CORE;
          end
        end
        CORE: begin
          if (!core_ready) begin
            ahb_hresp <= 1'b1;
            access_req <= 1'b0;
            state <= ERROR;
          end else if (!access_req && !access_ack_sync) begin
            access_req <= 1'b1;
            access_wdata <= ahb_hwdata;
          end else if (access_req && access_ack_sync) begin
            access_req <= 1'b0;
            ahb_hrdata <= access_rdata;
            ahb_hreadyout <= 1'b1;
            state <= IDLE;
          end
        end
        default: begin
          ahb_hreadyout <= 1'b1;
          state <= IDLE;
        end
      endcase
    end
  end

  // fabric registers
  always_comb begin
    case (address)
      ID:         fabric_rdata = ID_VALUE;
      INFO:       fabric_rdata = INFO_VALUE;
      CONFIG:     fabric_rdata = {31'd0, model_h};
      THRESHOLD:  fabric_rdata = {8'd0, threshold};
      MAX_HYP:    fabric_rdata = {16'd0, max_hyp};
      SEED:       fabric_rdata = seed;
      IRQ_STATUS: fabric_rdata = {30'd0, irq_status};
      IRQ_ENABLE: fabric_rdata = {30'd0, irq_enable};
      default:    fabric_rdata = 32'd0;
    endcase
  end

  assign config_write = write_pending && (address >= CONFIG) && (address <= SEED);

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      model_h <= 1'b0;
      threshold <= THRESHOLD_RESET;
      max_hyp <= MAX_HYP_RESET;
      seed <= SEED_RESET;
      irq_enable <= 2'd0;
    end else if (write_pending) begin
      case (address)
        CONFIG:     model_h <= ahb_hwdata[0];
        THRESHOLD:  threshold <= ahb_hwdata[23:0];
        MAX_HYP:    max_hyp <= ahb_hwdata[15:0];
        SEED:       seed <= ahb_hwdata;
        IRQ_ENABLE: irq_enable <= ahb_hwdata[1:0];
        default:    ;
      endcase
    end
  end

  // an event in the cycle of a clearing write stays set
  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      irq_status <= 2'd0;
    end else if (write_pending && (address == IRQ_STATUS)) begin
      irq_status <= (irq_status & ~ahb_hwdata[1:0]) | event_set;
    end else begin
      irq_status <= irq_status | event_set;
    end
  end

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(irq_status & irq_enable);
    end
  end

  // every crossing is a four-phase handshake whose halves both clear on either reset,
  // so a request that falls because of a reset starts nothing on the other side

  // configuration copy, fabric half
  assign copy_launch = copy_dirty & ~copy_req & ~copy_ack_sync;

  always_ff @(posedge fab_clk) begin
    if (!fab_link_rst_n) begin
      copy_dirty <= 1'b1;
      copy_req <= 1'b0;
    end else begin
      copy_dirty <= config_write | (copy_dirty & ~copy_launch);
      if (copy_launch) begin
        copy_req <= 1'b1;
      end else if (copy_ack_sync) begin
        copy_req <= 1'b0;
      end
    end
  end

  agv_clock_gate u_shadow_gate (
    .clk     (fab_clk),
    .enable  (copy_launch),
    .scan_en (scan_en),
    .gclk    (shadow_clk)
  );

  // the shadow holds still while the core samples it
  always_ff @(posedge shadow_clk) begin
    shadow_model_h <= model_h;
    shadow_threshold <= threshold;
    shadow_max_hyp <= max_hyp;
    shadow_seed <= seed;
  end

  agv_sync u_copy_ack_sync (
    .clk   (fab_clk),
    .rst_n (fab_link_rst_n),
    .d     (copy_ack),
    .q     (copy_ack_sync)
  );

  // register access, fabric half
  agv_sync u_access_ack_sync (
    .clk   (fab_clk),
    .rst_n (fab_link_rst_n),
    .d     (access_ack),
    .q     (access_ack_sync)
  );

  // events, fabric half
  agv_sync u_event_req_sync (
    .clk   (fab_clk),
    .rst_n (fab_link_rst_n),
    .d     (event_req),
    .q     (event_req_sync)
  );

  always_ff @(posedge fab_clk) begin
    if (!fab_link_rst_n) begin
      event_ack <= 1'b0;
    end else begin
      event_ack <= event_req_sync;
    end
  end

  assign event_set = (event_req_sync & ~event_ack) ? event_bits : 2'd0;

  // core reset copy
  always_ff @(posedge core_clk) begin
    core_link_rst_n <= core_rst_n & fab_rst_core_n;
  end

  // configuration copy, core half
  agv_sync u_copy_req_sync (
    .clk   (core_clk),
    .rst_n (core_link_rst_n),
    .d     (copy_req),
    .q     (copy_req_sync)
  );

  assign copy_take = copy_req_sync & ~copy_ack;

  always_ff @(posedge core_clk) begin
    if (!core_link_rst_n) begin
      copy_ack <= 1'b0;
    end else begin
      copy_ack <= copy_req_sync;
    end
  end

  agv_clock_gate u_config_gate (
    .clk     (core_clk),
    .enable  (copy_take | ~core_link_rst_n),
    .scan_en (scan_en),
    .gclk    (config_clk)
  );

  // zero limits are replaced here, as the register map defines them
  always_ff @(posedge config_clk) begin
    if (!core_link_rst_n) begin
      cfg_model_h <= 1'b0;
      cfg_threshold <= THRESHOLD_RESET;
      cfg_max_hyp <= MAX_HYP_RESET;
      cfg_seed <= SEED_RESET;
    end else begin
      cfg_model_h <= shadow_model_h;
      cfg_threshold <= shadow_threshold;
      cfg_max_hyp <= (shadow_max_hyp == 16'd0) ? 16'd1 : shadow_max_hyp;
      cfg_seed <= (shadow_seed == 32'd0) ? SEED_RESET : shadow_seed;
    end
  end

  // register access, core half
  agv_sync u_access_req_sync (
    .clk   (core_clk),
    .rst_n (core_link_rst_n),
    .d     (access_req),
    .q     (access_req_sync)
  );

  assign access_start = access_req_sync & ~access_busy & ~access_ack;

  always_ff @(posedge core_clk) begin
    if (!core_link_rst_n) begin
      creg_req <= 1'b0;
      access_busy <= 1'b0;
      access_ack <= 1'b0;
    end else begin
      creg_req <= access_start;
      if (access_start) begin
        access_busy <= 1'b1;
      end else if (access_busy && creg_ack) begin
        access_busy <= 1'b0;
        access_ack <= 1'b1;
      end else if (access_ack && !access_req_sync) begin
        access_ack <= 1'b0;
      end
    end
  end

  agv_clock_gate u_field_gate (
    .clk     (core_clk),
    .enable  (access_start | ~core_link_rst_n),
    .scan_en (scan_en),
    .gclk    (field_clk)
  );

  always_ff @(posedge field_clk) begin
    if (!core_link_rst_n) begin
      creg_write <= 1'b0;
      creg_addr <= 6'd0;
      creg_wdata <= 32'd0;
    end else begin
      creg_write <= write;
      creg_addr <= address;
      creg_wdata <= access_wdata;
    end
  end

  agv_clock_gate u_access_rdata_gate (
    .clk     (core_clk),
    .enable  (access_busy & creg_ack),
    .scan_en (scan_en),
    .gclk    (access_rdata_clk)
  );

  always_ff @(posedge access_rdata_clk) begin
    access_rdata <= creg_rdata;
  end

  // events, core half
  assign event_launch = (|event_pending) & ~event_req & ~event_ack_sync;

  always_ff @(posedge core_clk) begin
    if (!core_link_rst_n) begin
      event_pending <= 2'd0;
      event_bits <= 2'd0;
      event_req <= 1'b0;
    end else begin
      if (event_launch) begin
        event_bits <= event_pending;
        event_pending <= {evt_bist_done, evt_job_done};
        event_req <= 1'b1;
      end else begin
        event_pending <= event_pending | {evt_bist_done, evt_job_done};
        if (event_ack_sync) begin
          event_req <= 1'b0;
        end
      end
    end
  end

  agv_sync u_event_ack_sync (
    .clk   (core_clk),
    .rst_n (core_link_rst_n),
    .d     (event_ack),
    .q     (event_ack_sync)
  );

endmodule
