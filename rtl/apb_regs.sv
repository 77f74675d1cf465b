// ============================================================================
// apb_regs.sv : APB slave and core-domain register file
// ============================================================================

module apb_regs (
  input  logic             pclk,
  input  logic             clk_core,
  // verilator lint_off UNUSEDSIGNAL
  input  logic             scan_en,
  input  logic             rst_apb_n,
  // verilator lint_on UNUSEDSIGNAL
  input  logic             rst_core_n,
  input  logic             apb_rst_n,
  input  logic             core_rst_n,

  // APB, pclk
  input  logic             apb_psel,
  input  logic             apb_penable,
  input  logic             apb_pwrite,
  input  logic [11:0]      apb_paddr,
  input  logic [31:0]      apb_pwdata,
  output logic [31:0]      apb_prdata,
  output logic             apb_pready,
  output logic             apb_pslverr,

  // configuration, clk_core
  output logic [1:0]       cfg_slice_id,
  output logic             inject_armed,
  output logic             inject_double,
  output logic [5:0]       inject_bit_a,
  output logic [5:0]       inject_bit_b,
  input  logic             inject_taken,
  output logic [3:0]       poison_valid,
  output logic [3:0][10:0] poison_set,
  output logic [3:0][1:0]  poison_way,
  input  logic             poison_log,
  input  logic [10:0]      poison_log_set,
  input  logic [1:0]       poison_log_way,

  // events, clk_core
  input  logic             ev_hit,
  input  logic             ev_miss,
  input  logic             ev_fence,
  input  logic             ev_drain_line,
  input  logic             ev_evict_line,
  input  logic             ev_corrected,
  input  logic             ev_uncorrected,
  input  logic             ev_frame_error,

  // status, clk_core
  input  logic             st_tags_ready,
  input  logic [3:0]       st_epoch,
  input  logic [2:0]       st_closed_epochs,
  input  logic             st_drain_active,
  input  logic             st_fill_active,
  input  logic             st_media_up
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------
  localparam logic [11:0] ADDR_ID              = 12'h000;
  localparam logic [11:0] ADDR_CONTROL         = 12'h004;
  localparam logic [11:0] ADDR_STATUS          = 12'h008;
  localparam logic [11:0] ADDR_ECC_INJECT      = 12'h010;
  localparam logic [11:0] ADDR_ECC_CORRECTED   = 12'h014;
  localparam logic [11:0] ADDR_ECC_UNCORRECTED = 12'h018;
  localparam logic [11:0] ADDR_POISON0         = 12'h020;
  localparam logic [11:0] ADDR_POISON1         = 12'h024;
  localparam logic [11:0] ADDR_POISON2         = 12'h028;
  localparam logic [11:0] ADDR_POISON3         = 12'h02C;
  localparam logic [11:0] ADDR_HITS            = 12'h030;
  localparam logic [11:0] ADDR_MISSES          = 12'h034;
  localparam logic [11:0] ADDR_FENCES          = 12'h038;
  localparam logic [11:0] ADDR_DRAIN_LINES     = 12'h03C;
  localparam logic [11:0] ADDR_EVICT_LINES     = 12'h040;
  localparam logic [11:0] ADDR_FRAME_ERRORS    = 12'h044;

  localparam logic [31:0] ID_VALUE             = 32'h5043_0100;

  // --------------------------------------------------------------------------
  // APB side
  // --------------------------------------------------------------------------
  typedef enum logic [1:0] {
    APB_IDLE,
    APB_WAIT,
    APB_DONE
  } apb_state_e;

  apb_state_e  apb_state;
  logic        core_rst_pclk_n;
  logic        access_request;
  logic        access_ack_seen;
  logic        access_start;
  logic [11:0] access_addr;
  logic        access_write;
  // verilator lint_off UNUSEDSIGNAL
  logic [31:0] access_wdata;
  // verilator lint_on UNUSEDSIGNAL
  logic [31:0] read_word;
  logic        read_error;

  reset_sync u_core_reset_pclk (
    .clk       (pclk),
    .rst_in_n  (rst_core_n),
    .rst_out_n (core_rst_pclk_n)
  );

  // A new access starts only after the core has dropped the previous
  // acknowledge, so every request level is seen exactly once.
  assign access_start = (apb_state == APB_IDLE) && apb_psel && apb_penable && !access_ack_seen;

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      apb_state      <= APB_IDLE;
      access_request <= 1'b0;
      apb_pready     <= 1'b0;
      apb_pslverr    <= 1'b0;
      apb_prdata     <= '0;
    end else begin
      case (apb_state)
        APB_IDLE: begin
          if (access_start) begin
            access_request <= 1'b1;
            apb_state      <= APB_WAIT;
          end
        end
        APB_WAIT: begin
          if (access_ack_seen && core_rst_pclk_n) begin
            access_request <= 1'b0;
            apb_pready     <= 1'b1;
            apb_pslverr    <= read_error;
            apb_prdata     <= read_word;
            apb_state      <= APB_DONE;
          end
        end
        default: begin
          apb_pready     <= 1'b0;
          apb_pslverr    <= 1'b0;
          apb_state      <= APB_IDLE;
        end
      endcase
    end
  end

  // held from the request until the acknowledge
  always_ff @(posedge pclk) begin
    if (access_start) begin
      access_addr  <= apb_paddr;
      access_write <= apb_pwrite;
      access_wdata <= apb_pwdata;
    end
  end

  // --------------------------------------------------------------------------
  // Handshake into the core domain
  // --------------------------------------------------------------------------
  logic access_request_seen;
  logic access_ack;
  logic access_now;

  sync_cell u_request_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (access_request),
    .q     (access_request_seen)
  );

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      access_ack <= 1'b0;
    end else begin
      access_ack <= access_request_seen;
    end
  end

  assign access_now = access_request_seen && !access_ack;

  sync_cell u_ack_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (access_ack),
    .q     (access_ack_seen)
  );

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------
  logic       write_now;
  logic       write_control;
  logic       write_inject;
  logic [3:0] write_poison;
  logic       mapped;

  assign write_now     = access_now && access_write;
  assign write_control = write_now && (access_addr == ADDR_CONTROL);
  assign write_inject  = write_now && (access_addr == ADDR_ECC_INJECT);

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      write_poison[i] = write_now && (access_addr == ADDR_POISON0 + 12'(4 * i));
    end
  end

  always_comb begin
    case (access_addr)
      ADDR_ID,
      ADDR_CONTROL,
      ADDR_STATUS,
      ADDR_ECC_INJECT,
      ADDR_ECC_CORRECTED,
      ADDR_ECC_UNCORRECTED,
      ADDR_POISON0,
      ADDR_POISON1,
      ADDR_POISON2,
      ADDR_POISON3,
      ADDR_HITS,
      ADDR_MISSES,
      ADDR_FENCES,
      ADDR_DRAIN_LINES,
      ADDR_EVICT_LINES,
      ADDR_FRAME_ERRORS: mapped = 1'b1;
      default:           mapped = 1'b0;
    endcase
  end

  // --------------------------------------------------------------------------
  // Configuration registers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      cfg_slice_id <= '0;
    end else if (write_control) begin
      cfg_slice_id <= access_wdata[1:0];
    end
  end

  // A write in the same cycle as inject_taken arms the new error.
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      inject_armed  <= 1'b0;
      inject_double <= 1'b0;
      inject_bit_a  <= '0;
      inject_bit_b  <= '0;
    end else if (write_inject) begin
      inject_armed  <= access_wdata[31];
      inject_double <= access_wdata[16];
      inject_bit_a  <= access_wdata[5:0];
      inject_bit_b  <= access_wdata[13:8];
    end else if (inject_taken) begin
      inject_armed  <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Poison log
  // --------------------------------------------------------------------------
  logic       log_known;
  logic       log_found;
  logic [3:0] log_slot;

  // A new entry goes to the first free register that software is not writing
  // in the same cycle, and is dropped when its set and way are logged already.
  always_comb begin
    log_known = 1'b0;
    log_found = 1'b0;
    log_slot  = '0;
    for (int i = 0; i < 4; i++) begin
      if (poison_valid[i] && poison_set[i] == poison_log_set && poison_way[i] == poison_log_way) begin
        log_known = 1'b1;
      end
    end
    for (int i = 0; i < 4; i++) begin
      if (!log_found && !poison_valid[i] && !write_poison[i]) begin
        log_found   = 1'b1;
        log_slot[i] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    for (int i = 0; i < 4; i++) begin
      if (!core_rst_n) begin
        poison_valid[i] <= 1'b0;
        poison_set[i]   <= '0;
        poison_way[i]   <= '0;
      end else if (write_poison[i]) begin
        poison_valid[i] <= access_wdata[31];
        poison_set[i]   <= access_wdata[10:0];
        poison_way[i]   <= access_wdata[13:12];
      end else if (poison_log && !log_known && log_slot[i]) begin
        poison_valid[i] <= 1'b1;
        poison_set[i]   <= poison_log_set;
        poison_way[i]   <= poison_log_way;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------
  logic [31:0] ecc_corrected;
  logic [31:0] ecc_uncorrected;
  logic [31:0] hits;
  logic [31:0] misses;
  logic [31:0] fences;
  logic [31:0] drain_lines;
  logic [31:0] evict_lines;
  logic [31:0] frame_errors;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      ecc_corrected   <= '0;
      ecc_uncorrected <= '0;
    end else begin
      if (ev_corrected && ecc_corrected != '1) begin
        ecc_corrected <= ecc_corrected + 1'b1;
      end
      if (ev_uncorrected && ecc_uncorrected != '1) begin
        ecc_uncorrected <= ecc_uncorrected + 1'b1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      hits         <= '0;
      misses       <= '0;
      fences       <= '0;
      drain_lines  <= '0;
      evict_lines  <= '0;
      frame_errors <= '0;
    end else begin
      hits         <= hits + 32'(ev_hit);
      misses       <= misses + 32'(ev_miss);
      fences       <= fences + 32'(ev_fence);
      drain_lines  <= drain_lines + 32'(ev_drain_line);
      evict_lines  <= evict_lines + 32'(ev_evict_line);
      frame_errors <= frame_errors + 32'(ev_frame_error);
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------
  logic [31:0] status_word;
  logic [31:0] read_value;

  always_comb begin
    status_word        = '0;
    status_word[0]     = st_tags_ready;
    status_word[7:4]   = st_epoch;
    status_word[10:8]  = st_closed_epochs;
    status_word[11]    = st_drain_active;
    status_word[12]    = st_fill_active;
    status_word[13]    = st_media_up;
  end

  always_comb begin
    read_value = '0;
    case (access_addr)
      ADDR_ID:              read_value = ID_VALUE;
      ADDR_CONTROL:         read_value[1:0] = cfg_slice_id;
      ADDR_STATUS:          read_value = status_word;
      ADDR_ECC_INJECT:      read_value = {inject_armed, 14'd0, inject_double, 2'd0, inject_bit_b, 2'd0, inject_bit_a};
      ADDR_ECC_CORRECTED:   read_value = ecc_corrected;
      ADDR_ECC_UNCORRECTED: read_value = ecc_uncorrected;
      ADDR_POISON0:         read_value = {poison_valid[0], 17'd0, poison_way[0], 1'b0, poison_set[0]};
      ADDR_POISON1:         read_value = {poison_valid[1], 17'd0, poison_way[1], 1'b0, poison_set[1]};
      ADDR_POISON2:         read_value = {poison_valid[2], 17'd0, poison_way[2], 1'b0, poison_set[2]};
      ADDR_POISON3:         read_value = {poison_valid[3], 17'd0, poison_way[3], 1'b0, poison_set[3]};
      ADDR_HITS:            read_value = hits;
      ADDR_MISSES:          read_value = misses;
      ADDR_FENCES:          read_value = fences;
      ADDR_DRAIN_LINES:     read_value = drain_lines;
      ADDR_EVICT_LINES:     read_value = evict_lines;
      ADDR_FRAME_ERRORS:    read_value = frame_errors;
      default:              read_value = '0;
    endcase
  end

  // held from the access until the next one
  always_ff @(posedge clk_core) begin
    if (access_now) begin
      read_word  <= access_write ? '0 : read_value;
      read_error <= !mapped;
    end
  end

endmodule
