// Clock-domain bridge between the register file (hclk) and the core (clk). Configuration goes to the
// core and status comes back through four-phase request/acknowledge handshakes whose data stays in
// registers of the sending side. The configuration is resent after every register write, after hresetn
// and after the core leaves reset, and a START carries the snapshot taken at its own CTRL write. The core
// sends status continuously, and BUSY is held in hclk from the accepted START until the core reports
// that burst finished. hresetn leaves BUSY, the START's crossing and the status handshake alone, and the
// core reset clears them.

module hacc_bridge (
  // register side
  input  logic        hclk,
  input  logic        hrst_n,
  input  logic        ctrl_clear,
  input  logic [3:0]  ctrl_frame,
  input  logic [2:0]  decay,
  input  logic [9:0]  occ_mass,
  input  logic [15:0] window,
  input  logic [9:0]  conf_min,
  input  logic        config_write,
  input  logic        start_accept,
  input  logic        start_clear,
  input  logic [3:0]  start_frame,
  output logic        busy,
  output logic        core_reset,
  output logic [7:0]  frame_count,
  output logic        cadence_set,
  output logic        noshift_set,

  // core side
  input  logic        clk,
  input  logic        rst_n,
  output logic        start,
  output logic        config_clear,
  output logic [3:0]  config_frame,
  output logic [2:0]  config_decay,
  output logic [9:0]  config_occ_mass,
  output logic [15:0] config_window,
  output logic [9:0]  config_conf_min,
  input  logic        core_busy,
  input  logic [7:0]  core_frame_count,
  input  logic        cadence_event,
  input  logic        noshift_event
);

  // Configuration word: clear, frame, decay, occ_mass, window, conf_min
  localparam int CONFIG_BITS = 44;

  // Handshake registers of the core side, read by the hclk side
  logic config_ack;
  logic status_req;
  logic core_alive;

  // Configuration sender, hclk

  logic [CONFIG_BITS-1:0] snapshot;
  logic                   start_pending;
  logic                   reload;
  logic                   config_req;
  logic                   config_hold_start;
  logic [CONFIG_BITS-1:0] config_hold;
  logic                   config_ack_synced;
  logic                   config_send;
  logic                   core_alive_synced;
  logic                   core_alive_seen;

  assign config_send = ~config_req & ~config_ack_synced & ~core_reset & (start_pending | reload);
  assign core_reset = ~core_alive_synced;

  always_ff @(posedge hclk) begin
    if (start_accept) begin
      snapshot <= {start_clear, start_frame, decay, occ_mass, window, conf_min};
    end
  end

  // reload comes out of hresetn set, so the defaults go to the core
  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      reload <= 1'b1;
      core_alive_seen <= 1'b0;
    end else begin
      core_alive_seen <= core_alive_synced;

      if (config_write | (core_alive_synced & ~core_alive_seen)) begin
        reload <= 1'b1;
      end else if (config_send & ~start_pending) begin
        reload <= 1'b0;
      end
    end
  end

  // A START accepted before hresetn still crosses with its own snapshot, so the request side of the
  // handshake is cleared only when the core is seen in reset. The core then drops any request raised
  // before it, because it comes out of reset acknowledging.
  always_ff @(posedge hclk) begin
    if (core_reset) begin
      start_pending <= 1'b0;
      config_req <= 1'b0;
    end else begin
      if (start_accept) begin
        start_pending <= 1'b1;
      end else if (config_send & start_pending) begin
        start_pending <= 1'b0;
      end

      if (config_send) begin
        config_req <= 1'b1;
      end else if (config_ack_synced) begin
        config_req <= 1'b0;
      end
    end
  end

  // Held until acknowledged; left out of reset so that a reset never changes it under the handshake
  always_ff @(posedge hclk) begin
    if (config_send) begin
      config_hold_start <= start_pending;
      config_hold <= start_pending ? snapshot : {ctrl_clear, ctrl_frame, decay, occ_mass, window, conf_min};
    end
  end

  hacc_sync u_config_ack_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (config_ack),
    .q     (config_ack_synced)
  );

  // Status receiver, hclk

  logic status_req_synced;
  logic status_ack;
  logic status_take;
  logic status_hold_busy;
  logic [7:0] status_hold_frames;
  logic status_hold_cadence;
  logic status_hold_noshift;
  logic started;

  assign status_take = status_req_synced & ~status_ack;

  hacc_sync u_status_req_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (status_req),
    .q     (status_req_synced)
  );

  hacc_sync u_core_alive_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (core_alive),
    .q     (core_alive_synced)
  );

  // The acknowledge runs through hresetn, like BUSY, so that a burst's reports are taken during a
  // long AHB reset. It needs no reset of its own: the core reset holds the request low, and the
  // acknowledge follows it low.
  always_ff @(posedge hclk) begin
    if (status_take) begin
      status_ack <= 1'b1;
    end else if (~status_req_synced) begin
      status_ack <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      frame_count <= '0;
      cadence_set <= 1'b0;
      noshift_set <= 1'b0;
    end else begin
      if (core_reset) begin
        frame_count <= '0;
      end else if (status_take) begin
        frame_count <= status_hold_frames;
      end
      cadence_set <= status_take & status_hold_cadence;
      noshift_set <= status_take & status_hold_noshift;
    end
  end

  // BUSY rises on the accepted START, stays up while the core reports a burst running and falls when
  // the core reports idle after that. hresetn does not touch it, because a burst or a START from before
  // that reset may still be running. The core reset clears it, also at power-up.
  always_ff @(posedge hclk) begin
    if (core_reset) begin
      busy <= 1'b0;
      started <= 1'b0;
    end else if (start_accept) begin
      busy <= 1'b1;
      started <= 1'b0;
    end else if (status_take) begin
      if (status_hold_busy) begin
        busy <= 1'b1;
        started <= 1'b1;
      end else if (started) begin
        busy <= 1'b0;
        started <= 1'b0;
      end
    end
  end

  // Configuration receiver, clk

  logic config_req_synced;
  logic config_take;

  assign config_take = config_req_synced & ~config_ack;

  hacc_sync u_config_req_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (config_req),
    .q     (config_req_synced)
  );

  // The acknowledge comes out of reset set, so a request raised before or during the core reset is
  // never taken. The core waits to see the request low first.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_ack <= 1'b1;
      start <= 1'b0;
      config_clear <= 1'b0;
      config_frame <= '0;
      config_decay <= 3'd3;
      config_occ_mass <= 10'd64;
      config_window <= '0;
      config_conf_min <= 10'd7;
    end else begin
      if (config_take) begin
        config_ack <= 1'b1;
      end else if (~config_req_synced) begin
        config_ack <= 1'b0;
      end
      start <= config_take & config_hold_start & core_alive;
      if (config_take) begin
        {config_clear, config_frame, config_decay, config_occ_mass, config_window, config_conf_min} <= config_hold;
      end
    end
  end

  // Status sender, clk

  logic status_ack_synced;
  logic status_send;
  logic cadence_pending;
  logic noshift_pending;
  logic [3:0] ack_quiet;

  // Edges for which the acknowledge has been seen low since the release, up to ACK_QUIET_EDGES. An
  // acknowledge taken in hclk just before a short reset can reach the synchronizer's output up to
  // about 9 ns after the reset edge, so the first report waits 12 quiet edges (10.7 ns).
  localparam logic [3:0] ACK_QUIET_EDGES = 4'd12;

  assign status_send = ~status_req & ~status_ack_synced & (core_alive | (ack_quiet == ACK_QUIET_EDGES));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_quiet <= '0;
    end else if (status_ack_synced) begin
      ack_quiet <= '0;
    end else if (ack_quiet != ACK_QUIET_EDGES) begin
      ack_quiet <= ack_quiet + 4'd1;
    end
  end

  hacc_sync u_status_ack_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (status_ack),
    .q     (status_ack_synced)
  );

  // core_alive rises only when a status word sent after the reset has been acknowledged, so hclk
  // always sees CORE_RESET, however short the reset was. The sender leaves reset as if a word were
  // outstanding: it sends only after the quiet edges above, so an acknowledge from before the reset is
  // never counted. A START that was in flight across the reset arrives while core_alive is low and is
  // dropped.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_req <= 1'b0;
      core_alive <= 1'b0;
      cadence_pending <= 1'b0;
      noshift_pending <= 1'b0;
    end else begin
      if (status_send) begin
        status_req <= 1'b1;
      end else if (status_req & status_ack_synced) begin
        status_req <= 1'b0;
        core_alive <= 1'b1;
      end
      cadence_pending <= ~status_send & (cadence_pending | cadence_event);
      noshift_pending <= ~status_send & (noshift_pending | noshift_event);
    end
  end

  always_ff @(posedge clk) begin
    if (status_send) begin
      status_hold_busy <= core_busy;
      status_hold_frames <= core_frame_count;
      status_hold_cadence <= cadence_pending | cadence_event;
      status_hold_noshift <= noshift_pending | noshift_event;
    end
  end

endmodule
