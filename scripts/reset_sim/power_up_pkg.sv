// Power-up values of the kit's flops in the netlist reset simulation
package power_up;

  bit ready;
  string mode;
  int unsigned seed;
  int flops;
  int ones;

  // The value of one flop's Q, from +power_up=x|0|1|random and
  // +power_seed=N. A random value hashes the instance path with the seed, so
  // a flop keeps its value whatever order the simulator starts the cells in.
  function automatic logic draw(input string name);
    int unsigned hash;
    logic value;
    if (!ready) begin
      ready = 1'b1;
      if (!$value$plusargs("power_up=%s", mode)) begin
        mode = "x";
      end
      if (!$value$plusargs("power_seed=%d", seed)) begin
        seed = 0;
      end
    end

    if (mode == "0") begin
      value = 1'b0;
    end else if (mode == "1") begin
      value = 1'b1;
    end else if (mode == "random") begin
      hash = 32'h811c9dc5 ^ seed;
      for (int index = 0; index < name.len(); index++) begin
        hash = (hash ^ name[index]) * 32'h01000193;
      end
      hash = hash ^ (hash >> 16);
      hash = hash * 32'h85ebca6b;
      hash = hash ^ (hash >> 13);
      hash = hash * 32'hc2b2ae35;
      hash = hash ^ (hash >> 16);
      value = hash[0];
    end else begin
      value = 1'bx;
    end

    if (value !== 1'bx) begin
      flops++;
      ones += int'(value);
    end
    return value;
  endfunction

endpackage
