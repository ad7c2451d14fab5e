// AHB-Lite register slave in the fabric domain, with the fabric side of the core register handshake.
module rti_regs (
  input  logic        fabric_clk,
  input  logic        fabric_reset,
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        core_rst_n,            // raw port, for the core-in-reset flag
  input  logic        ahb_hsel,
  input  logic [7:0]  ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic        ray_enable,
  output logic        vertex_enable,
  output logic [15:0] wait_limit,
  input  logic        ray_taken,
  input  logic        record_sent,
  input  logic        hit_sent,
  input  logic        error_sent,
  input  logic [2:0]  error_cause,
  input  logic        subtriangle_resident,
  input  logic        subtriangle_dropped,
  input  logic        framing_error
);

  // REGISTER MAP
  localparam logic [3:0] INDEX_ID = 4'd0;
  localparam logic [3:0] INDEX_CORE_STATE = 4'd10;
  localparam logic [31:0] ID_VALUE = 32'h5254_4901;

  // SLAVE STATES
  // The state codes are chosen so that the bus outputs and the request come straight from flops
  // (bit 0 hreadyout, bit 1 hresp, bit 2 request). The request must, because it is synchronised.
  typedef enum logic [3:0] {
    START       = 4'b0000,                   // out of reset, like IDLE but not ready yet
    IDLE        = 4'b0001,
    LAUNCH      = 4'b1000,                   // waits for the acknowledge to be low
    REQUEST     = 4'b0100,                   // waits for the acknowledge to be high
    ERROR_FIRST = 4'b0010,
    ERROR_LAST  = 4'b0011
  } state_t;

  state_t state_q;
  state_t state_next;
  logic [31:0] hrdata_q;
  logic [3:0] request_index_q;
  logic request_write_q;
  logic [31:0] request_data_q;
  logic launch_first_q;                      // first cycle of a core access's data phase
  logic core_running;
  logic core_in_reset;
  logic acknowledge;
  logic core_acknowledge;
  logic [31:0] core_read_data;
  logic bus_free;
  logic transfer;
  logic [3:0] index;
  logic listed;
  logic legal;
  logic fabric_register;
  logic fabric_read;
  logic core_launch;
  logic core_read_done;

  // CORE-IN-RESET FLAG AND ACKNOWLEDGE
  // Neither synchroniser is reset, so both track the core after a fabric reset without a stale value.
  rti_sync u_core_state_sync (
    .clk  (fabric_clk),
    .reset(1'b0),
    .d    (core_rst_n),
    .q    (core_running)
  );

  rti_sync u_acknowledge_sync (
    .clk  (fabric_clk),
    .reset(1'b0),
    .d    (core_acknowledge),
    .q    (acknowledge)
  );

  assign core_in_reset = ~core_running;

  // ADDRESS PHASE DECODE
  assign bus_free = state_q == START || state_q == IDLE || state_q == ERROR_LAST;
  assign transfer = bus_free & ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign index = ahb_haddr[5:2];
  assign listed = ahb_haddr[7:6] == 2'b00 && ahb_haddr[1:0] == 2'b00 && index <= INDEX_CORE_STATE;
  assign legal = listed && ahb_hsize == 3'b010;
  assign fabric_register = index == INDEX_ID || index == INDEX_CORE_STATE;

  // NEXT STATE
  always_comb begin
    state_next = state_q;
    case (state_q)
      START, IDLE, ERROR_LAST: begin
        state_next = IDLE;
        if (transfer) begin
          if (!legal) begin
            state_next = ERROR_FIRST;
          end else if (fabric_register) begin
            state_next = IDLE;
          end else if (core_in_reset) begin
            state_next = ERROR_FIRST;
          end else begin
            state_next = LAUNCH;
          end
        end
      end
      LAUNCH: begin
        if (core_in_reset) begin
          state_next = ERROR_FIRST;
        end else if (!acknowledge) begin
          state_next = REQUEST;
        end
      end
      REQUEST: begin
        if (core_in_reset) begin
          state_next = ERROR_FIRST;
        end else if (acknowledge) begin
          state_next = IDLE;
        end
      end
      ERROR_FIRST: begin
        state_next = ERROR_LAST;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge fabric_clk) begin
    if (fabric_reset) begin
      state_q <= START;
    end else begin
      state_q <= state_next;
    end
  end

  assign ahb_hreadyout = state_q[0];
  assign ahb_hresp = state_q[1];

  // READ DATA
  assign fabric_read = transfer & legal & fabric_register & ~ahb_hwrite;
  assign core_read_done = state_q == REQUEST && !core_in_reset && acknowledge && !request_write_q;

  always_ff @(posedge fabric_clk) begin
    if (fabric_reset) begin
      hrdata_q <= '0;
    end else if (fabric_read) begin
      hrdata_q <= (index == INDEX_ID) ? ID_VALUE : {31'b0, core_in_reset};
    end else if (core_read_done) begin
      hrdata_q <= core_read_data;
    end
  end

  assign ahb_hrdata = hrdata_q;

  // REQUEST HOLDING REGISTERS
  // These are not reset. They load only when a core access is accepted with the flag low, and by
  // then the core has either taken the previous access or been reset, so it never samples them
  // while they move.
  assign core_launch = state_q != LAUNCH && state_next == LAUNCH;

  // Write data is taken in the first cycle of the data phase. A master that is reset drives other values on
  // ahb_hwdata before the synchronised reset reaches this slave, so a later sample could write them.
  always_ff @(posedge fabric_clk) begin
    launch_first_q <= core_launch;
  end

  always_ff @(posedge fabric_clk) begin
    if (core_launch) begin
      request_index_q <= index;
      request_write_q <= ahb_hwrite;
    end
    if (launch_first_q) begin
      request_data_q <= ahb_hwdata;
    end
  end

  // CORE DOMAIN
  rti_regs_core u_core (
    .core_clk            (core_clk),
    .core_reset          (core_reset),
    .request             (state_q[2]),
    .request_index       (request_index_q),
    .request_write       (request_write_q),
    .request_data        (request_data_q),
    .acknowledge         (core_acknowledge),
    .read_data           (core_read_data),
    .ray_enable          (ray_enable),
    .vertex_enable       (vertex_enable),
    .wait_limit          (wait_limit),
    .ray_taken           (ray_taken),
    .record_sent         (record_sent),
    .hit_sent            (hit_sent),
    .error_sent          (error_sent),
    .error_cause         (error_cause),
    .subtriangle_resident(subtriangle_resident),
    .subtriangle_dropped (subtriangle_dropped),
    .framing_error       (framing_error)
  );

endmodule
