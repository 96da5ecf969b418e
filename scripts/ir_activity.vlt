`verilator_config

// After the bench's clock loop drives clk low it sets no trace activity, so the dump would
// miss every falling edge of clk and of the clock pins on its net. The bench's variables
// are made public, which brings those edges back.
public -module "coloane_scrb_tb" -var "*"
public -module "*_model" -var "*"
