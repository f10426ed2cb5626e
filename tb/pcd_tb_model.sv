// Reference arithmetic of the precoder for the testbench
package pcd_tb_model;

  localparam int USERS = 8;
  localparam int ANTENNAS = 64;
  localparam int ITERATIONS = 8;

  typedef logic [127:0] column_t;

  typedef struct packed {
    int tau;
    int beta;
    int rho;
  } parameter_set_t;

  // Field access
  function automatic int channel_i(input column_t column, input int user);
    return int'($signed(column[16*user +: 8]));
  endfunction

  function automatic int channel_q(input column_t column, input int user);
    return int'($signed(column[16*user+8 +: 8]));
  endfunction

  function automatic int symbol_i(input logic [127:0] symbols, input int user);
    return int'($signed(symbols[16*user +: 7]));
  endfunction

  function automatic int symbol_q(input logic [127:0] symbols, input int user);
    return int'($signed(symbols[16*user+8 +: 7]));
  endfunction

  // Rounding and limits
  function automatic int sat12(input longint value);
    if (value > 2047) return 2047;
    if (value < -2048) return -2048;
    return int'(value);
  endfunction

  function automatic int clip64(input longint value);
    if (value > 64) return 64;
    if (value < -64) return -64;
    return int'(value);
  endfunction

  function automatic int residual(input longint sum, input int rho, input int symbol);
    longint scaled;
    scaled = sum - longint'(rho) * longint'(symbol) + 32;
    return sat12(scaled >>> 6);
  endfunction

  function automatic int step(input int x, input longint gradient, input int tau, input int beta);
    longint d;
    longint v;
    d = (longint'(tau) * gradient + 64'sd131072) >>> 18;
    v = longint'(x) - d;
    return clip64((longint'(beta) * v + 32) >>> 6);
  endfunction

  // Eight iterations on one vector. The simulator would copy a function into
  // every call and unroll loops of up to 64 turns, so the model is kept out of
  // line and its loops run over flat indices longer than that.
  function automatic logic [127:0] precode(input column_t columns [ANTENNAS],
                                           input logic [127:0] symbols,
                                           input parameter_set_t parameters);
    /*verilator no_inline_task*/
    int hi [USERS*ANTENNAS];
    int hq [USERS*ANTENNAS];
    int x [2*ANTENNAS];
    int r [2*USERS];
    longint y [2*USERS];
    longint g [2*ANTENNAS];
    int user;
    int antenna;
    logic [127:0] signs;

    for (int index = 0; index < USERS*ANTENNAS; index++) begin
      user = index / ANTENNAS;
      antenna = index % ANTENNAS;
      hi[index] = channel_i(columns[antenna], user);
      hq[index] = channel_q(columns[antenna], user);
    end
    for (int index = 0; index < 2*ANTENNAS; index++)
      x[index] = 0;

    for (int iteration = 0; iteration < ITERATIONS; iteration++) begin

      // Forward pass, x[2a] is I and x[2a+1] is Q
      for (int index = 0; index < 2*USERS; index++)
        y[index] = 0;
      for (int index = 0; index < USERS*ANTENNAS; index++) begin
        user = index / ANTENNAS;
        antenna = index % ANTENNAS;
        y[2*user] += longint'(hi[index] * x[2*antenna] - hq[index] * x[2*antenna+1]);
        y[2*user+1] += longint'(hi[index] * x[2*antenna+1] + hq[index] * x[2*antenna]);
      end

      // Residual
      for (int index = 0; index < 2*USERS; index++)
        r[index] = residual(y[index], parameters.rho,
                            index % 2 == 0 ? symbol_i(symbols, index / 2) : symbol_q(symbols, index / 2));

      // Backward pass with the conjugate
      for (int index = 0; index < 2*ANTENNAS; index++)
        g[index] = 0;
      for (int index = 0; index < USERS*ANTENNAS; index++) begin
        user = index / ANTENNAS;
        antenna = index % ANTENNAS;
        g[2*antenna] += longint'(hi[index] * r[2*user] + hq[index] * r[2*user+1]);
        g[2*antenna+1] += longint'(hi[index] * r[2*user+1] - hq[index] * r[2*user]);
      end

      // Step and projection
      for (int index = 0; index < 2*ANTENNAS; index++)
        x[index] = step(x[index], g[index], parameters.tau, parameters.beta);
    end

    for (int index = 0; index < 2*ANTENNAS; index++)
      signs[index] = x[index] < 0;
    return signs;
  endfunction

endpackage
