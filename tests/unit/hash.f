rtl/mfa_queue_hash.sv
tests/unit/hash_tb.sv
