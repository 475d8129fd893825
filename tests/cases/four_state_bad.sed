# Bad input for the four-state check: the table entries' clock gates lose the
# reset term, so a reset with no APB write leaves the table unknown.
s/\.enable  ((write \&\& is_table \&\& table_offset == 10'(row)) || rst),/.enable  (write \&\& is_table \&\& table_offset == 10'(row)),/
