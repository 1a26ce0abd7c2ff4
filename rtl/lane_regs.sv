// Lane registers and the configuration port
//
// A request is taken once cfg_req has been seen for a cycle, together with the address, write
// flag and data registered in that same cycle, so no port reaches the decode directly.
// Registers answer in the next cycle and the TAPS and TONE windows wait for the bin unit's
// memory port. 64-bit memory words are written through a staging register per window, and a
// read returns the addressed half. After each acknowledge we wait for cfg_req to fall before
// taking the next request.
module lane_regs (
  input  logic        clk,
  input  logic        rst_n,

  // configuration port
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  // memory windows
  output logic        mem_req,
  output logic        mem_write,
  output logic        mem_tone,
  output logic [6:0]  mem_word,
  output logic [63:0] mem_wdata,
  input  logic        mem_ack,
  input  logic [63:0] mem_rdata,

  // control
  output logic        tx_enable,
  output logic        rx_enable,
  output logic        tx_train,
  output logic        rx_train,
  input  logic        tx_train_taken,
  input  logic        rx_train_taken,
  output logic        commit_start,
  input  logic        commit_busy,
  output logic [3:0]  tx_shift,
  output logic [3:0]  rx_shift,
  output logic [10:0] rx_offset,
  output logic        rx_offset_written,

  // status
  input  logic        tx_underflow_set,
  input  logic        rx_overflow_set,
  input  logic        tap_pending,
  input  logic [10:0] busy_cycles,
  output logic        busy_clear,
  output logic        lane_irq
);

  localparam logic [9:0] CTRL = 10'h000;
  localparam logic [9:0] STATUS = 10'h001;
  localparam logic [9:0] IRQ_ENABLE = 10'h002;
  localparam logic [9:0] SHIFTS = 10'h003;
  localparam logic [9:0] RX_OFFSET = 10'h004;
  localparam logic [9:0] BUSY = 10'h005;

  typedef enum logic [1:0] {
    IDLE,
    MEMORY,
    RELEASE
  } state_t;

  state_t      state;
  logic        request;
  logic        request_write;
  logic [11:2] request_address;
  logic [31:0] request_wdata;
  logic        start;
  logic [9:0]  register_index;
  logic        tap_window;
  logic        tone_window;
  logic        high_half;
  logic        write_register;
  logic        write_tone_dropped;
  logic        memory_access;
  logic [31:0] register_rdata;
  logic [31:0] tap_staging;
  logic [31:0] tone_staging;
  logic        tx_underflow;
  logic        rx_overflow;
  logic        config_error;
  logic [4:0]  irq_enable;
  logic [4:0]  status_bits;

  // request decode
  assign register_index = request_address[11:2];
  assign tap_window = (request_address[11:10] == 2'b01);
  assign tone_window = (request_address[11:10] == 2'b10);
  assign high_half = request_address[2];
  assign start = request && (state == IDLE);
  assign write_register = start && request_write;
  assign write_tone_dropped = tone_window && high_half && commit_busy;
  assign memory_access = (tap_window || tone_window)
                         && (!request_write || (high_half && !write_tone_dropped));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else begin
      request <= cfg_req;
    end
  end

  // The requester holds these stable from cfg_req until cfg_ack.
  always_ff @(posedge clk) begin
    request_write <= cfg_write;
    request_address <= cfg_addr[11:2];
    request_wdata <= cfg_wdata;
  end

  // handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      cfg_ack <= 1'b0;
      mem_req <= 1'b0;
    end else begin
      cfg_ack <= 1'b0;
      case (state)
        IDLE: begin
          if (start && memory_access) begin
            mem_req <= 1'b1;
            state <= MEMORY;
          end else if (start) begin
            cfg_ack <= 1'b1;
            state <= RELEASE;
          end
        end
        MEMORY: begin
          if (mem_ack) begin
            mem_req <= 1'b0;
            cfg_ack <= 1'b1;
            state <= RELEASE;
          end
        end
        default: begin
          if (!request && !cfg_ack) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // read data
  always_comb begin
    register_rdata = '0;
    case (register_index)
      CTRL: begin
        register_rdata[0] = tx_enable;
        register_rdata[1] = rx_enable;
        register_rdata[2] = tx_train;
        register_rdata[3] = rx_train;
        register_rdata[4] = commit_busy;
      end
      STATUS: register_rdata[4:0] = status_bits;
      IRQ_ENABLE: register_rdata[4:0] = irq_enable;
      SHIFTS: begin
        register_rdata[3:0] = tx_shift;
        register_rdata[11:8] = rx_shift;
      end
      RX_OFFSET: register_rdata[10:0] = rx_offset;
      BUSY: register_rdata[10:0] = busy_cycles;
      default: register_rdata = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_rdata <= '0;
    end else if (state == MEMORY && mem_ack && !mem_write) begin
      cfg_rdata <= high_half ? mem_rdata[63:32] : mem_rdata[31:0];
    end else if (start && !request_write && !memory_access) begin
      cfg_rdata <= register_rdata;
    end else begin
      cfg_rdata <= '0;
    end
  end

  // memory request
  always_ff @(posedge clk) begin
    if (start) begin
      mem_write <= request_write;
      mem_tone <= tone_window;
      mem_word <= request_address[9:3];
    end
  end

  assign mem_wdata = tone_window ? {request_wdata, tone_staging} : {request_wdata, tap_staging};

  // staging registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_staging <= '0;
      tone_staging <= '0;
    end else if (write_register && !high_half) begin
      if (tap_window) begin
        tap_staging <= request_wdata;
      end
      if (tone_window) begin
        tone_staging <= request_wdata;
      end
    end
  end

  // control registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_enable <= 1'b0;
      rx_enable <= 1'b0;
      tx_train <= 1'b0;
      rx_train <= 1'b0;
      commit_start <= 1'b0;
      irq_enable <= '0;
      tx_shift <= 4'd7;
      rx_shift <= 4'd7;
      rx_offset <= '0;
      rx_offset_written <= 1'b0;
      busy_clear <= 1'b0;
    end else begin
      commit_start <= 1'b0;
      rx_offset_written <= 1'b0;
      busy_clear <= 1'b0;

      if (tx_train_taken) begin
        tx_train <= 1'b0;
      end
      if (rx_train_taken) begin
        rx_train <= 1'b0;
      end

      if (write_register) begin
        case (register_index)
          CTRL: begin
            tx_enable <= request_wdata[0];
            rx_enable <= request_wdata[1];
            if (request_wdata[2]) begin
              tx_train <= 1'b1;
            end
            if (request_wdata[3]) begin
              rx_train <= 1'b1;
            end
            commit_start <= request_wdata[4] && !commit_busy;
          end
          IRQ_ENABLE: irq_enable <= request_wdata[4:0];
          SHIFTS: begin
            tx_shift <= request_wdata[3:0];
            rx_shift <= request_wdata[11:8];
          end
          RX_OFFSET: begin
            rx_offset <= request_wdata[10:0];
            rx_offset_written <= 1'b1;
          end
          BUSY: busy_clear <= 1'b1;
          default: ;
        endcase
      end
    end
  end

  // sticky flags, a set wins over a clear in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_underflow <= 1'b0;
      rx_overflow <= 1'b0;
      config_error <= 1'b0;
    end else begin
      if (tx_underflow_set) begin
        tx_underflow <= 1'b1;
      end else if (write_register && register_index == STATUS && request_wdata[0]) begin
        tx_underflow <= 1'b0;
      end

      if (rx_overflow_set) begin
        rx_overflow <= 1'b1;
      end else if (write_register && register_index == STATUS && request_wdata[1]) begin
        rx_overflow <= 1'b0;
      end

      if (write_register && write_tone_dropped) begin
        config_error <= 1'b1;
      end else if (write_register && register_index == STATUS && request_wdata[4]) begin
        config_error <= 1'b0;
      end
    end
  end

  assign status_bits = {config_error, commit_busy, tap_pending, rx_overflow, tx_underflow};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_irq <= 1'b0;
    end else begin
      lane_irq <= |(status_bits & irq_enable);
    end
  end

endmodule
