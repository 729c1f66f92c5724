# Move the first spare flip-flop's clock pin from its tie net onto a live register's output
s/\.CLK(spare_000_low_b)/.CLK(\\u_regfile.reading )/
