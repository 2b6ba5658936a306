// APB registers and configuration handshake

module sgm_regs (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [7:0]  apb_paddr,
  // Upper write data bits belong to no field and are ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] apb_pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        clk,
  input  logic        rst_n,
  output logic        cfg_valid,
  output logic [7:0]  cfg_width,
  output logic [11:0] cfg_height,
  output logic [7:0]  cfg_p1,
  output logic [7:0]  cfg_p2,
  output logic        running,
  output logic        commit_waiting,
  input  logic        commit_take,
  input  logic        tag_error
);

  // register map
  localparam logic [7:0] CTRL_ADDRESS = 8'h00;
  localparam logic [7:0] WIDTH_ADDRESS = 8'h04;
  localparam logic [7:0] HEIGHT_ADDRESS = 8'h08;
  localparam logic [7:0] PENALTY_ADDRESS = 8'h0C;
  localparam logic [7:0] STATUS_ADDRESS = 8'h10;
  localparam logic [7:0] ID_ADDRESS = 8'h14;
  localparam logic [31:0] ID_VALUE = 32'h5347_4D01;

  // field defaults and limits
  localparam logic [7:0] WIDTH_DEFAULT = 8'd128;
  localparam logic [11:0] HEIGHT_DEFAULT = 12'd1080;
  localparam logic [7:0] P1_DEFAULT = 8'd10;
  localparam logic [7:0] P2_DEFAULT = 8'd120;
  localparam logic [7:0] WIDTH_MIN = 8'd3;
  localparam logic [7:0] WIDTH_MAX = 8'd128;
  localparam logic [7:0] P2_MAX = 8'd128;

  // APB side
  logic [7:0]  shadow_width;
  logic [11:0] shadow_height;
  logic [7:0]  shadow_p1;
  logic [7:0]  shadow_p2;
  logic [7:0]  transfer_width;
  logic [11:0] transfer_height;
  logic [7:0]  transfer_p1;
  logic [7:0]  transfer_p2;
  logic        commit_request;
  logic        start_request;
  logic        tag_ack;
  logic        tag_error_flag;
  logic        commit_ack_synced;
  logic        start_ack_synced;
  logic        tag_request_synced;
  logic        configured_synced;
  logic        running_synced;
  logic        core_active_synced;
  logic        commit_pending;
  logic        start_pending;

  // APB transfer
  logic [7:0]  write_width;
  logic [11:0] write_height;
  logic [7:0]  write_p1;
  logic [7:0]  write_p2;
  logic        write_commit;
  logic        write_start;
  logic        write_clear;
  logic        respond;
  logic        complete;
  logic [31:0] read_value;
  logic        access_error;
  logic        accept_commit;
  logic        accept_start;
  logic        accept_width;
  logic        accept_height;
  logic        accept_penalty;
  logic        accept_clear;
  logic        apply_commit;
  logic        apply_start;
  logic        apply_width;
  logic        apply_height;
  logic        apply_penalty;
  logic        apply_clear;

  // core side
  logic commit_request_synced;
  logic start_request_synced;
  logic tag_ack_synced;
  logic commit_ack;
  logic start_ack;
  logic tag_request;
  logic tag_pending;
  logic core_active;
  logic start_seen;
  logic commit_accept;

  // pending bits of CTRL
  assign commit_pending = commit_request || commit_ack_synced;
  assign start_pending = start_request || start_ack_synced;

  // answer in the cycle after the setup phase
  // Any selected cycle without pready is taken as a setup phase, so a transfer whose setup
  // phase fell in an APB reset still completes one cycle later.
  assign respond = apb_psel && !apb_pready;
  assign complete = apb_psel && apb_penable && apb_pready;

  // split the write data into fields
  assign write_width = apb_pwdata[7:0];
  assign write_height = apb_pwdata[11:0];
  assign write_p1 = apb_pwdata[7:0];
  assign write_p2 = apb_pwdata[15:8];
  assign write_commit = apb_pwdata[0];
  assign write_start = apb_pwdata[1];
  assign write_clear = apb_pwdata[0];

  // decode the access
  always_comb begin
    read_value = '0;
    access_error = 1'b0;
    accept_commit = 1'b0;
    accept_start = 1'b0;
    accept_width = 1'b0;
    accept_height = 1'b0;
    accept_penalty = 1'b0;
    accept_clear = 1'b0;
    case (apb_paddr)
      CTRL_ADDRESS: begin
        read_value = {30'd0, start_pending, commit_pending};
        if (apb_pwrite) begin
          access_error = (write_commit && commit_pending) || (write_start && start_pending);
          accept_commit = write_commit && !access_error;
          accept_start = write_start && !access_error;
        end
      end
      WIDTH_ADDRESS: begin
        read_value = {24'd0, shadow_width};
        if (apb_pwrite) begin
          access_error = write_width < WIDTH_MIN || write_width > WIDTH_MAX;
          accept_width = !access_error;
        end
      end
      HEIGHT_ADDRESS: begin
        read_value = {20'd0, shadow_height};
        if (apb_pwrite) begin
          access_error = write_height == 12'd0;
          accept_height = !access_error;
        end
      end
      PENALTY_ADDRESS: begin
        read_value = {16'd0, shadow_p2, shadow_p1};
        if (apb_pwrite) begin
          access_error = write_p1 >= write_p2 || write_p2 > P2_MAX;
          accept_penalty = !access_error;
        end
      end
      STATUS_ADDRESS: begin
        read_value = {28'd0, core_active_synced, running_synced, configured_synced, tag_error_flag};
        accept_clear = apb_pwrite && write_clear;
      end
      ID_ADDRESS: begin
        read_value = ID_VALUE;
        access_error = apb_pwrite;
      end
      default: begin
        access_error = 1'b1;
      end
    endcase
  end

  // register the response
  always_ff @(posedge pclk) begin
    if (!presetn) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
      apply_commit <= 1'b0;
      apply_start <= 1'b0;
      apply_width <= 1'b0;
      apply_height <= 1'b0;
      apply_penalty <= 1'b0;
      apply_clear <= 1'b0;
    end else begin
      apb_pready <= respond;
      apb_pslverr <= respond && access_error;
      if (respond) begin
        apb_prdata <= (apb_pwrite || access_error) ? '0 : read_value;
      end
      apply_commit <= respond && accept_commit;
      apply_start <= respond && accept_start;
      apply_width <= respond && accept_width;
      apply_height <= respond && accept_height;
      apply_penalty <= respond && accept_penalty;
      apply_clear <= respond && accept_clear;
    end
  end

  // write the shadows as the transfer completes
  always_ff @(posedge pclk) begin
    if (!presetn) begin
      shadow_width <= WIDTH_DEFAULT;
      shadow_height <= HEIGHT_DEFAULT;
      shadow_p1 <= P1_DEFAULT;
      shadow_p2 <= P2_DEFAULT;
    end else if (complete) begin
      if (apply_width) begin
        shadow_width <= write_width;
      end
      if (apply_height) begin
        shadow_height <= write_height;
      end
      if (apply_penalty) begin
        shadow_p1 <= write_p1;
        shadow_p2 <= write_p2;
      end
    end
  end

  // load the transfer registers on COMMIT
  // These have no reset. They stay still from COMMIT until the core's acknowledge has
  // fallen again, because a second COMMIT is refused while the first is pending.
  always_ff @(posedge pclk) begin
    if (presetn && complete && apply_commit) begin
      transfer_width <= shadow_width;
      transfer_height <= shadow_height;
      transfer_p1 <= shadow_p1;
      transfer_p2 <= shadow_p2;
    end
  end

  // raise and drop the requests
  always_ff @(posedge pclk) begin
    if (!presetn) begin
      commit_request <= 1'b0;
      start_request <= 1'b0;
    end else begin
      if (complete && apply_commit) begin
        commit_request <= 1'b1;
      end else if (commit_ack_synced) begin
        commit_request <= 1'b0;
      end
      if (complete && apply_start) begin
        start_request <= 1'b1;
      end else if (start_ack_synced) begin
        start_request <= 1'b0;
      end
    end
  end

  // acknowledge tag errors and keep the sticky bit
  // A new request that arrives with a write of 1 to TAG_ERROR wins, so no error is lost.
  always_ff @(posedge pclk) begin
    if (!presetn) begin
      tag_ack <= 1'b0;
      tag_error_flag <= 1'b0;
    end else begin
      tag_ack <= tag_request_synced;
      if (tag_request_synced && !tag_ack) begin
        tag_error_flag <= 1'b1;
      end else if (complete && apply_clear) begin
        tag_error_flag <= 1'b0;
      end
    end
  end

  // bring core levels into pclk
  sgm_sync u_commit_ack_sync (
    .clk     (pclk),
    .reset_n (presetn),
    .d       (commit_ack),
    .q       (commit_ack_synced)
  );

  sgm_sync u_start_ack_sync (
    .clk     (pclk),
    .reset_n (presetn),
    .d       (start_ack),
    .q       (start_ack_synced)
  );

  sgm_sync u_tag_request_sync (
    .clk     (pclk),
    .reset_n (presetn),
    .d       (tag_request),
    .q       (tag_request_synced)
  );

  sgm_sync u_configured_sync (
    .clk     (pclk),
    .reset_n (presetn),
    .d       (cfg_valid),
    .q       (configured_synced)
  );

  sgm_sync u_running_sync (
    .clk     (pclk),
    .reset_n (presetn),
    .d       (running),
    .q       (running_synced)
  );

  sgm_sync u_core_active_sync (
    .clk     (pclk),
    .reset_n (presetn),
    .d       (core_active),
    .q       (core_active_synced)
  );

  // bring APB levels into clk
  // The request synchronizers ignore rst_n so that the core still sees, and discards,
  // a request that arrives while it is in reset.
  sgm_sync u_commit_request_sync (
    .clk     (clk),
    .reset_n (1'b1),
    .d       (commit_request),
    .q       (commit_request_synced)
  );

  sgm_sync u_start_request_sync (
    .clk     (clk),
    .reset_n (1'b1),
    .d       (start_request),
    .q       (start_request_synced)
  );

  sgm_sync u_tag_ack_sync (
    .clk     (clk),
    .reset_n (rst_n),
    .d       (tag_ack),
    .q       (tag_ack_synced)
  );

  // mark the cycles out of reset
  always_ff @(posedge clk) begin
    core_active <= rst_n;
  end

  // find requests to act on
  assign commit_waiting = core_active && commit_request_synced && !commit_ack;
  assign start_seen = core_active && start_request_synced && !start_ack;

  // Ignore a take without a waiting commit. An APB reset can withdraw the request in the
  // cycle in which the sequencer registers its take, and the core copy must then stay as it was.
  assign commit_accept = commit_take && commit_waiting;

  // acknowledge COMMIT when taken and START at once
  // In a reset cycle both acknowledges follow their requests, which discards them unused.
  always_ff @(posedge clk) begin
    if (!rst_n || !core_active) begin
      commit_ack <= commit_request_synced;
    end else if (!commit_request_synced) begin
      commit_ack <= 1'b0;
    end else if (commit_accept) begin
      commit_ack <= 1'b1;
    end
    start_ack <= start_request_synced;
  end

  // track configured and running
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
      running <= 1'b0;
    end else begin
      if (commit_accept) begin
        cfg_valid <= 1'b1;
      end
      if (start_seen) begin
        running <= 1'b1;
      end
    end
  end

  // copy the transfer registers into the core
  always_ff @(posedge clk) begin
    if (rst_n && commit_accept) begin
      cfg_width <= transfer_width;
      cfg_height <= transfer_height;
      cfg_p1 <= transfer_p1;
      cfg_p2 <= transfer_p2;
    end
  end

  // raise tag error requests
  // A mismatch during a handshake is kept and sent once the acknowledge has fallen, since
  // software may already have cleared the bit that the open handshake set.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_request <= 1'b0;
      tag_pending <= 1'b0;
    end else if (!tag_request && !tag_ack_synced) begin
      tag_request <= tag_pending || tag_error;
      tag_pending <= 1'b0;
    end else begin
      if (tag_ack_synced) begin
        tag_request <= 1'b0;
      end
      if (tag_error) begin
        tag_pending <= 1'b1;
      end
    end
  end

endmodule
