// Bench core clock

  real core_period = 8.68;
  logic clk_core = 1'b0;

  // Start clk_core at the period given by +period_ns
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    #1.37;
    forever begin
      clk_core = 1'b1;
      #(core_period / 2.0);
      clk_core = 1'b0;
      #(core_period / 2.0);
    end
  end
