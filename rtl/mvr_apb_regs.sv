// APB register bank and its crossings to the main clock
//
// The programmed registers live on pclk. COMMIT copies them into a held set
// and raises a request that the clk side answers at the next frame boundary
// by taking the held set whole into the set in use. Status goes the other
// way: the clk side keeps sending snapshots of its state and events, each by
// a four-phase handshake over held data, so only the request and acknowledge
// levels pass through synchronizers.
module mvr_apb_regs (
  // APB side
  input  logic        pclk,
  input  logic        presetn,
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        irq,

  // main clock side
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        boundary,
  output logic        boundary_done,
  output logic [7:0]  cfg_width,
  output logic [7:0]  cfg_height,
  output logic [7:0]  cfg_pen_zero,
  output logic [7:0]  cfg_pen_spatial,
  output logic [7:0]  cfg_pen_temporal,
  output logic [7:0]  cfg_pen_update,
  output logic [7:0]  cfg_occ_penalty,
  output logic [7:0]  cfg_occ_threshold,
  output logic [12:0] cfg_unreliable,
  output logic [15:0] cfg_seed,
  input  logic        evt_frame_done,
  input  logic        frame_busy,
  input  logic [6:0]  evt_error
);

  // register map
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_SIZE = 10'h001;
  localparam logic [9:0] ADDR_PENALTY = 10'h002;
  localparam logic [9:0] ADDR_OCCLUSION = 10'h003;
  localparam logic [9:0] ADDR_UNRELIABLE = 10'h004;
  localparam logic [9:0] ADDR_SEED = 10'h005;
  localparam logic [9:0] ADDR_COMMIT = 10'h006;
  localparam logic [9:0] ADDR_STATUS = 10'h007;
  localparam logic [9:0] ADDR_ERROR = 10'h008;
  localparam logic [9:0] ADDR_IRQ_STATUS = 10'h009;
  localparam logic [9:0] ADDR_IRQ_ENABLE = 10'h00A;
  localparam logic [9:0] ADDR_FRAMES = 10'h00B;
  localparam logic [31:0] ID_VALUE = 32'h4D56_5231;

  typedef struct packed {
    logic [7:0]  width;
    logic [7:0]  height;
    logic [7:0]  pen_zero;
    logic [7:0]  pen_spatial;
    logic [7:0]  pen_temporal;
    logic [7:0]  pen_update;
    logic [7:0]  occ_penalty;
    logic [7:0]  occ_threshold;
    logic [12:0] unreliable;
    logic [15:0] seed;
  } config_t;

  localparam config_t CONFIG_RESET = '{
    width: 8'd240,
    height: 8'd135,
    pen_zero: 8'd0,
    pen_spatial: 8'd8,
    pen_temporal: 8'd16,
    pen_update: 8'd32,
    occ_penalty: 8'd32,
    occ_threshold: 8'd16,
    unreliable: 13'd4096,
    seed: 16'hACE1
  };

  typedef struct packed {
    logic        busy;
    logic        set;
    logic [15:0] frames;
    logic [6:0]  error;
    logic        taken;
    logic        done;
  } status_t;

  // APB access
  logic        access;
  logic        write;
  logic        aligned;
  logic [9:0]  word;
  logic [31:0] read_value;
  logic        refused;
  logic        size_ok;
  logic        seed_ok;

  // pclk registers
  logic [15:0] size_reg;
  logic [31:0] penalty_reg;
  logic [15:0] occlusion_reg;
  logic [12:0] unreliable_reg;
  logic [15:0] seed_reg;
  config_t     programmed;
  config_t     held;
  logic        write_size;
  logic        write_penalty;
  logic        write_occlusion;
  logic        write_unreliable;
  logic        write_seed;
  logic        commit;
  logic        size_gclk;
  logic        penalty_gclk;
  logic        occlusion_gclk;
  logic        unreliable_gclk;
  logic        seed_gclk;
  logic        held_gclk;
  logic        pending;
  logic        config_req;
  logic        config_ack_sync;
  logic [1:0]  status_reg;
  logic [15:0] frames_reg;
  logic [6:0]  error_reg;
  logic [2:0]  irq_status;
  logic [2:0]  irq_enable;
  logic [6:0]  error_clear;
  logic [2:0]  irq_clear;
  logic        status_req_sync;
  logic        status_req_seen;
  logic        status_capture;

  // clk registers
  logic        config_req_sync;
  logic        config_ack;
  logic        take;
  logic        config_en;
  logic        config_gclk;
  config_t     in_use;
  logic        set_toggle;
  logic [15:0] frames;
  logic        set_next;
  logic [15:0] frames_next;
  logic [6:0]  error_acc;
  logic        taken_acc;
  logic        done_acc;
  logic        status_req;
  logic        status_ack_sync;
  logic        status_send;
  status_t     status_held;

  // APB decode

  assign access = psel && penable && !pready;
  assign write = access && pwrite;
  assign aligned = paddr[1:0] == 2'b00;
  assign word = paddr[11:2];
  assign size_ok = (pwdata[7:0] != 8'd0) && (pwdata[7:0] <= 8'd240)
                && (pwdata[15:8] != 8'd0) && (pwdata[15:8] <= 8'd135);
  assign seed_ok = pwdata[15:0] != 16'd0;

  always_comb begin
    read_value = '0;
    refused = !aligned;
    case (word)
      ADDR_ID: begin
        read_value = ID_VALUE;
        refused = refused || pwrite;
      end
      ADDR_SIZE: begin
        read_value = {16'd0, size_reg};
        refused = refused || (pwrite && !size_ok);
      end
      ADDR_PENALTY: begin
        read_value = penalty_reg;
      end
      ADDR_OCCLUSION: begin
        read_value = {16'd0, occlusion_reg};
      end
      ADDR_UNRELIABLE: begin
        read_value = {19'd0, unreliable_reg};
      end
      ADDR_SEED: begin
        read_value = {16'd0, seed_reg};
        refused = refused || (pwrite && !seed_ok);
      end
      ADDR_COMMIT: begin
        read_value = {31'd0, pending};
        refused = refused || (pwrite && pwdata[0] && pending);
      end
      ADDR_STATUS: begin
        read_value = {30'd0, status_reg};
        refused = refused || pwrite;
      end
      ADDR_ERROR: begin
        read_value = {25'd0, error_reg};
      end
      ADDR_IRQ_STATUS: begin
        read_value = {29'd0, irq_status};
      end
      ADDR_IRQ_ENABLE: begin
        read_value = {29'd0, irq_enable};
      end
      ADDR_FRAMES: begin
        read_value = {16'd0, frames_reg};
        refused = refused || pwrite;
      end
      default: begin
        refused = 1'b1;
      end
    endcase
  end

  // response, one wait state
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      pready <= 1'b0;
    end else begin
      pready <= access;
    end
  end

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      pslverr <= 1'b0;
    end else if (access) begin
      pslverr <= refused;
    end
  end

  always_ff @(posedge pclk) begin
    if (access) begin
      prdata <= (refused || pwrite) ? 32'd0 : read_value;
    end
  end

  // programmed registers

  assign write_size = write && !refused && (word == ADDR_SIZE);
  assign write_penalty = write && !refused && (word == ADDR_PENALTY);
  assign write_occlusion = write && !refused && (word == ADDR_OCCLUSION);
  assign write_unreliable = write && !refused && (word == ADDR_UNRELIABLE);
  assign write_seed = write && !refused && (word == ADDR_SEED);
  assign commit = write && !refused && (word == ADDR_COMMIT) && pwdata[0];

  mvr_clock_gate u_size_gate (
    .clk     (pclk),
    .en      (write_size || !presetn),
    .test_en (scan_en),
    .gclk    (size_gclk)
  );

  mvr_clock_gate u_penalty_gate (
    .clk     (pclk),
    .en      (write_penalty || !presetn),
    .test_en (scan_en),
    .gclk    (penalty_gclk)
  );

  mvr_clock_gate u_occlusion_gate (
    .clk     (pclk),
    .en      (write_occlusion || !presetn),
    .test_en (scan_en),
    .gclk    (occlusion_gclk)
  );

  mvr_clock_gate u_unreliable_gate (
    .clk     (pclk),
    .en      (write_unreliable || !presetn),
    .test_en (scan_en),
    .gclk    (unreliable_gclk)
  );

  mvr_clock_gate u_seed_gate (
    .clk     (pclk),
    .en      (write_seed || !presetn),
    .test_en (scan_en),
    .gclk    (seed_gclk)
  );

  always_ff @(posedge size_gclk) begin
    if (!presetn) begin
      size_reg <= {CONFIG_RESET.height, CONFIG_RESET.width};
    end else begin
      size_reg <= pwdata[15:0];
    end
  end

  always_ff @(posedge penalty_gclk) begin
    if (!presetn) begin
      penalty_reg <= {CONFIG_RESET.pen_update, CONFIG_RESET.pen_temporal, CONFIG_RESET.pen_spatial, CONFIG_RESET.pen_zero};
    end else begin
      penalty_reg <= pwdata;
    end
  end

  always_ff @(posedge occlusion_gclk) begin
    if (!presetn) begin
      occlusion_reg <= {CONFIG_RESET.occ_threshold, CONFIG_RESET.occ_penalty};
    end else begin
      occlusion_reg <= pwdata[15:0];
    end
  end

  always_ff @(posedge unreliable_gclk) begin
    if (!presetn) begin
      unreliable_reg <= CONFIG_RESET.unreliable;
    end else begin
      unreliable_reg <= pwdata[12:0];
    end
  end

  always_ff @(posedge seed_gclk) begin
    if (!presetn) begin
      seed_reg <= CONFIG_RESET.seed;
    end else begin
      seed_reg <= pwdata[15:0];
    end
  end

  assign programmed = '{
    width: size_reg[7:0],
    height: size_reg[15:8],
    pen_zero: penalty_reg[7:0],
    pen_spatial: penalty_reg[15:8],
    pen_temporal: penalty_reg[23:16],
    pen_update: penalty_reg[31:24],
    occ_penalty: occlusion_reg[7:0],
    occ_threshold: occlusion_reg[15:8],
    unreliable: unreliable_reg,
    seed: seed_reg
  };

  // held set

  // The gate opens on a commit only, not in reset: the clk side may be
  // taking the held set while presetn is low, so it must not change then.
  mvr_clock_gate u_held_gate (
    .clk     (pclk),
    .en      (commit),
    .test_en (scan_en),
    .gclk    (held_gclk)
  );

  always_ff @(posedge held_gclk) begin
    held <= programmed;
  end

  // set request, four phases: a commit is pending until the clk side has
  // acknowledged the take, and a new request waits for the old acknowledge
  // to fall
  always_ff @(posedge pclk) begin
    if (!presetn) begin
      pending <= 1'b0;
      config_req <= 1'b0;
    end else begin
      if (commit) begin
        pending <= 1'b1;
      end else if (config_req && config_ack_sync) begin
        pending <= 1'b0;
      end
      if (config_ack_sync) begin
        config_req <= 1'b0;
      end else if (pending) begin
        config_req <= 1'b1;
      end
    end
  end

  mvr_sync u_config_ack_sync (
    .clk (pclk),
    .d   (config_ack),
    .q   (config_ack_sync)
  );

  // status from the clk side

  // The synchronized request is the acknowledge. The data stay held until
  // the clk side has seen it fall, which is well after the capture below.
  mvr_sync u_status_req_sync (
    .clk (pclk),
    .d   (status_req),
    .q   (status_req_sync)
  );

  assign status_capture = status_req_sync && !status_req_seen;
  assign error_clear = (write && !refused && (word == ADDR_ERROR)) ? pwdata[6:0] : 7'd0;
  assign irq_clear = (write && !refused && (word == ADDR_IRQ_STATUS)) ? pwdata[2:0] : 3'd0;

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      status_req_seen <= 1'b0;
      status_reg <= '0;
      frames_reg <= '0;
      error_reg <= '0;
      irq_status <= '0;
      irq_enable <= '0;
      irq <= 1'b0;
    end else begin
      status_req_seen <= status_req_sync;
      if (status_capture) begin
        status_reg <= {status_held.busy, status_held.set};
        frames_reg <= status_held.frames;
      end
      error_reg <= (error_reg & ~error_clear) | (status_capture ? status_held.error : 7'd0);
      irq_status <= (irq_status & ~irq_clear)
                  | (status_capture ? {status_held.error != 7'd0, status_held.taken, status_held.done} : 3'd0);
      if (write && !refused && (word == ADDR_IRQ_ENABLE)) begin
        irq_enable <= pwdata[2:0];
      end
      irq <= (irq_status & irq_enable) != 3'd0;
    end
  end

  // clk side: take the held set at a frame boundary

  mvr_sync u_config_req_sync (
    .clk (clk),
    .d   (config_req),
    .q   (config_req_sync)
  );

  assign take = boundary && config_req_sync && !config_ack;
  assign config_en = take || !rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_ack <= 1'b0;
      boundary_done <= 1'b0;
    end else begin
      if (take) begin
        config_ack <= 1'b1;
      end else if (!config_req_sync) begin
        config_ack <= 1'b0;
      end
      boundary_done <= boundary;
    end
  end

  mvr_clock_gate u_config_gate (
    .clk     (clk),
    .en      (config_en),
    .test_en (scan_en),
    .gclk    (config_gclk)
  );

  always_ff @(posedge config_gclk) begin
    if (!rst_n) begin
      in_use <= CONFIG_RESET;
    end else begin
      in_use <= held;
    end
  end

  assign cfg_width = in_use.width;
  assign cfg_height = in_use.height;
  assign cfg_pen_zero = in_use.pen_zero;
  assign cfg_pen_spatial = in_use.pen_spatial;
  assign cfg_pen_temporal = in_use.pen_temporal;
  assign cfg_pen_update = in_use.pen_update;
  assign cfg_occ_penalty = in_use.occ_penalty;
  assign cfg_occ_threshold = in_use.occ_threshold;
  assign cfg_unreliable = in_use.unreliable;
  assign cfg_seed = in_use.seed;

  // clk side: state and events

  assign set_next = set_toggle ^ take;
  assign frames_next = frames + 16'(evt_frame_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_toggle <= 1'b0;
      frames <= '0;
    end else begin
      set_toggle <= set_next;
      frames <= frames_next;
    end
  end

  // A new snapshot goes out whenever the last handshake is over. It carries
  // this cycle's events and state, so an interrupt never runs ahead of the
  // count or status it announces.
  mvr_sync u_status_ack_sync (
    .clk (clk),
    .d   (status_req_sync),
    .q   (status_ack_sync)
  );

  assign status_send = rst_n && !status_req && !status_ack_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_req <= 1'b0;
      error_acc <= '0;
      taken_acc <= 1'b0;
      done_acc <= 1'b0;
    end else begin
      if (status_send) begin
        status_req <= 1'b1;
      end else if (status_ack_sync) begin
        status_req <= 1'b0;
      end
      error_acc <= status_send ? 7'd0 : (error_acc | evt_error);
      taken_acc <= !status_send && (taken_acc || take);
      done_acc <= !status_send && (done_acc || evt_frame_done);
    end
  end

  always_ff @(posedge clk) begin
    if (status_send) begin
      status_held.busy <= frame_busy;
      status_held.set <= set_next;
      status_held.frames <= frames_next;
      status_held.error <= error_acc | evt_error;
      status_held.taken <= taken_acc || take;
      status_held.done <= done_acc || evt_frame_done;
    end
  end

  // checks
  always_ff @(posedge pclk) begin
    if (presetn) begin
      assert ((!(commit && config_req)) !== 1'b0)
        else $error("mvr_apb_regs: held set written while it is requested");
    end
  end

endmodule
