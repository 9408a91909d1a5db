// Management jobs for the PHYs of one MDIO bus
//
// PHYs with work are served in turn. A configure job writes the fast link-down setting and the
// interrupt enable and then runs a status job; a status job reads the interrupt status, which
// clears the PHY's interrupt, and the basic status register twice, since its link bit latches
// low and only the second read gives the present state. A job whose PHY is put in reset finishes
// its current frame and is dropped.
module mdio_sequencer #(
  parameter int          PHYS = 4,
  parameter int          MDC_HALF_PERIOD_CYCLES = 20,
  parameter logic [4:0]  FAST_LINK_DOWN_REGISTER = 5'h1C,
  parameter logic [15:0] FAST_LINK_DOWN_VALUE = 16'h0001,
  parameter logic [4:0]  INTERRUPT_ENABLE_REGISTER = 5'h12,
  parameter logic [15:0] INTERRUPT_ENABLE_VALUE = 16'h0400,
  parameter logic [4:0]  INTERRUPT_STATUS_REGISTER = 5'h13,
  parameter logic [4:0]  BASIC_STATUS_REGISTER = 5'd1,
  parameter int          LINK_STATUS_BIT = 2
) (
  input  logic            clk,
  input  logic            reset,
  input  logic [PHYS-1:0] held,
  input  logic [PHYS-1:0] configure_needed,
  input  logic [PHYS-1:0] status_needed,
  output logic [PHYS-1:0] job_start,
  output logic [PHYS-1:0] job_configure,
  output logic [PHYS-1:0] job_done,
  output logic [PHYS-1:0] job_link,
  output logic            mdc,
  output logic            mdio_output,
  output logic            mdio_output_enable,
  input  logic            mdio_input
);

  localparam int PHY_W = $clog2(PHYS);

  typedef enum logic [2:0] {
    WRITE_FAST_LINK_DOWN = 3'd0,
    WRITE_INTERRUPT_ENABLE = 3'd1,
    READ_INTERRUPT_STATUS = 3'd2,
    READ_LATCHED_STATUS = 3'd3,
    READ_STATUS = 3'd4
  } step_t;

  step_t step;
  logic  active, issued, configuring, dropped;

  // Frame master
  logic        frame_start, frame_write, frame_busy, frame_done;
  logic [4:0]  frame_register;
  logic [15:0] frame_data, frame_read_data;
  logic [PHY_W-1:0] port;

  mdio_master #(.HALF_PERIOD_CYCLES(MDC_HALF_PERIOD_CYCLES)) master (
    .clk, .reset, .start(frame_start), .write(frame_write), .phy_address(5'(port)),
    .register_address(frame_register), .write_data(frame_data),
    .busy(frame_busy), .done(frame_done), .read_data(frame_read_data),
    .mdc, .mdio_output, .mdio_output_enable, .mdio_input
  );

  always_comb begin
    frame_write = 1'b0;
    frame_data = '0;
    case (step)
      WRITE_FAST_LINK_DOWN: begin
        frame_write = 1'b1;
        frame_register = FAST_LINK_DOWN_REGISTER;
        frame_data = FAST_LINK_DOWN_VALUE;
      end
      WRITE_INTERRUPT_ENABLE: begin
        frame_write = 1'b1;
        frame_register = INTERRUPT_ENABLE_REGISTER;
        frame_data = INTERRUPT_ENABLE_VALUE;
      end
      READ_INTERRUPT_STATUS: frame_register = INTERRUPT_STATUS_REGISTER;
      default:               frame_register = BASIC_STATUS_REGISTER;
    endcase
  end

  // Job choice, round robin from the PHY after the last one served
  logic  found;
  logic [PHY_W-1:0] next_port;

  always_comb begin
    found = 1'b0;
    next_port = port;
    for (int k = 1; k <= PHYS; k++) begin
      logic [PHY_W-1:0] candidate;
      candidate = PHY_W'(int'(port) + k);
      if (!found && !held[candidate] && (configure_needed[candidate] || status_needed[candidate])) begin
        found = 1'b1;
        next_port = candidate;
      end
    end
  end

  always_ff @(posedge clk) begin
    job_start <= '0;
    job_done <= '0;
    frame_start <= 1'b0;
    if (reset) begin
      active <= 1'b0;
      port <= PHY_W'(PHYS - 1);
    end else if (!active) begin
      if (found) begin
        active <= 1'b1;
        issued <= 1'b0;
        dropped <= 1'b0;
        port <= next_port;
        configuring <= configure_needed[next_port];
        step <= configure_needed[next_port] ? WRITE_FAST_LINK_DOWN : READ_INTERRUPT_STATUS;
        job_start[next_port] <= 1'b1;
      end
    end else begin
      if (held[port])
        dropped <= 1'b1;
      if (!issued && !frame_busy && !held[port] && !dropped) begin
        frame_start <= 1'b1;
        issued <= 1'b1;
      end else if (!issued && (held[port] || dropped)) begin
        active <= 1'b0;
      end
      if (frame_done) begin
        issued <= 1'b0;
        if (step == READ_STATUS) begin
          active <= 1'b0;
          if (!dropped && !held[port]) begin
            job_done[port] <= 1'b1;
            job_configure[port] <= configuring;
            job_link[port] <= frame_read_data[LINK_STATUS_BIT];
          end
        end else begin
          step <= step_t'(step + 1'b1);
        end
      end
    end
  end

endmodule
