// ============================================================================
// epoch_drain.sv : epoch log, fences and drain walk
// ============================================================================

module epoch_drain
  import pcc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // from the tag pipeline
  input  logic                     fence_close,
  input  logic [TAG_W-1:0]         fence_tag,
  input  logic                     log_append,
  input  logic [SET_W-1:0]         log_set,
  input  logic [WAY_W-1:0]         log_way,
  input  logic [EPOCH_W-1:0]       log_epoch,

  // epochs
  output logic [EPOCH_W-1:0]       cur_epoch,
  output logic [EPOCH_W-1:0]       oldest_epoch,
  output logic [2:0]               closed_epochs,
  output logic                     log_full,
  output logic                     epoch_closing,
  output logic                     epoch_event,

  // drain lookups
  output logic                     lookup_req,
  output logic [SET_W-1:0]         lookup_set,
  output logic [WAY_W-1:0]         lookup_way,
  output logic [EPOCH_W-1:0]       lookup_epoch,
  input  logic                     lookup_grant,
  input  logic                     lookup_done,
  input  logic                     lookup_poison,

  // writes still open
  input  logic                     table_free,
  input  logic                     table_empty,
  input  logic                     evict_busy,
  input  logic                     evict_held,
  input  logic                     fill_start,
  input  logic [3:0]               fill_start_victim_dirty,

  // fence acknowledgements
  output logic                     fack_valid,
  output logic [TAG_W-1:0]         fack_tag,
  output rsp_status_e              fack_status,
  input  logic                     fack_ready,

  output logic                     drain_active,
  output logic                     ev_fence
);

  localparam int PW = LOG_PTR_W + 1;

  // --------------------------------------------------------------------------
  // Epoch counters
  // --------------------------------------------------------------------------
  logic [PW-1:0]        wr_ptr;
  logic [PW-1:0]        rd_ptr;
  logic [PW-1:0]        cur_start;
  logic [PW-1:0]        log_count;
  logic [3:0][PW-1:0]   end_ptr;
  logic [3:0]           has_fence;
  logic [3:0][TAG_W-1:0] fence_tags;
  logic [3:0]           epoch_error;
  logic [1:0]           cur_slot;
  logic [1:0]           oldest_slot;
  logic                 full_close;
  logic                 close;
  logic [PW-1:0]        close_end;
  logic                 complete;
  logic                 advance;

  assign cur_slot      = cur_epoch[1:0];
  assign oldest_slot   = oldest_epoch[1:0];
  assign closed_epochs = 3'(cur_epoch - oldest_epoch);
  assign log_count     = wr_ptr - rd_ptr;
  assign log_full      = log_count[LOG_PTR_W];

  // A full log closes the epoch once, and only if the epoch holds an entry.
  assign full_close = log_full && (wr_ptr != cur_start) && (closed_epochs != 3'(CLOSED_EPOCHS_MAX)) && !fence_close;
  assign close      = fence_close || full_close;
  assign close_end  = wr_ptr + PW'(log_append);

  // --------------------------------------------------------------------------
  // Log ring
  // --------------------------------------------------------------------------
  logic                    append_valid;
  logic [LOG_PTR_W-1:0]    append_addr;
  logic [LOG_ENTRY_W-1:0]  append_data;
  logic                    read_issue;
  logic                    read_capture;
  // the upper bits of a log entry are written as zero
  // verilator lint_off UNUSEDSIGNAL
  logic [LOG_ENTRY_W-1:0]  log_read_data;
  // verilator lint_on UNUSEDSIGNAL
  logic [LOG_EPOCH_LSB+EPOCH_W-1:0] entry;

  always_ff @(posedge clk) begin
    if (log_append) begin
      append_addr <= wr_ptr[LOG_PTR_W-1:0];
      append_data <= LOG_ENTRY_W'({log_epoch, log_way, log_set});
    end
    if (!rst_n) begin
      append_valid <= 1'b0;
    end else begin
      append_valid <= log_append;
    end
  end

  log_sram u_log (
    .clk        (clk),
    .enable     (append_valid || read_issue),
    .write      (append_valid),
    .addr       (append_valid ? append_addr : rd_ptr[LOG_PTR_W-1:0]),
    .write_data (append_data),
    .read_data  (log_read_data)
  );

  // --------------------------------------------------------------------------
  // Drain walk of the oldest closed epoch
  // --------------------------------------------------------------------------
  typedef enum logic [1:0] {
    WALK_IDLE,
    WALK_READ,
    WALK_LOOKUP,
    WALK_WAIT
  } walk_e;

  walk_e  walk;
  logic   entries_left;

  assign entries_left = (closed_epochs != '0) && (rd_ptr != end_ptr[oldest_slot]);
  assign read_issue   = (walk == WALK_READ) && !append_valid;
  assign lookup_req   = (walk == WALK_LOOKUP) && !read_capture && table_free;
  assign lookup_set   = entry[LOG_SET_LSB +: SET_W];
  assign lookup_way   = entry[LOG_WAY_LSB +: WAY_W];
  assign lookup_epoch = entry[LOG_EPOCH_LSB +: EPOCH_W];
  assign drain_active = (closed_epochs != '0);

  always_ff @(posedge clk) begin
    if (read_capture) begin
      entry <= log_read_data[LOG_EPOCH_LSB+EPOCH_W-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk         <= WALK_IDLE;
      read_capture <= 1'b0;
    end else begin
      read_capture <= read_issue;
      case (walk)
        WALK_IDLE: begin
          if (entries_left) begin
            walk <= WALK_READ;
          end
        end
        WALK_READ: begin
          if (read_issue) begin
            walk <= WALK_LOOKUP;
          end
        end
        WALK_LOOKUP: begin
          if (lookup_grant) begin
            walk <= WALK_WAIT;
          end
        end
        default: begin
          if (lookup_done) begin
            walk <= WALK_IDLE;
          end
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Epoch completion and fences
  // --------------------------------------------------------------------------
  // Completion is registered. While it stands, the tag pipeline chooses no
  // dirty victim of the oldest epoch, and an eviction that started in the
  // cycle before keeps it from rising.
  logic evict_start;

  assign evict_start = fill_start && (fill_start_victim_dirty != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      complete <= 1'b0;
      ev_fence <= 1'b0;
    end else begin
      ev_fence <= fack_valid && fack_ready;
      complete <= (closed_epochs != '0) && !entries_left && (walk == WALK_IDLE) && table_empty && !evict_busy && !evict_held && !evict_start && !advance;
    end
  end

  assign epoch_closing = complete;
  assign fack_valid    = complete && has_fence[oldest_slot];
  assign fack_tag      = fence_tags[oldest_slot];
  assign fack_status   = epoch_error[oldest_slot] ? STATUS_MEDIA_ERR : STATUS_OK;
  assign advance       = complete && (!has_fence[oldest_slot] || fack_ready);

  always_ff @(posedge clk) begin
    if (close) begin
      end_ptr[cur_slot]    <= close_end;
      fence_tags[cur_slot] <= fence_tag;
    end
    if (!rst_n) begin
      cur_epoch    <= '0;
      oldest_epoch <= '0;
      wr_ptr       <= '0;
      rd_ptr       <= '0;
      cur_start    <= '0;
      has_fence    <= '0;
      epoch_error  <= '0;
    end else begin
      if (log_append) begin
        wr_ptr <= wr_ptr + 1'b1;
      end
      if (lookup_done) begin
        rd_ptr <= rd_ptr + 1'b1;
        if (lookup_poison) begin
          epoch_error[oldest_slot] <= 1'b1;
        end
      end
      if (close) begin
        cur_epoch             <= cur_epoch + 1'b1;
        cur_start             <= close_end;
        has_fence[cur_slot]   <= fence_close;
        epoch_error[cur_slot] <= 1'b0;
      end
      if (advance) begin
        oldest_epoch <= oldest_epoch + 1'b1;
      end
    end
  end

  assign epoch_event = close || advance || lookup_done;

endmodule
