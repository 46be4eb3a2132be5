tests/ways/slc_bank_ways_tb.sv
