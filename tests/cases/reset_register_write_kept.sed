# Reset leaves the S6 register-write valid bit alone, so a write in S6 when reset asserts lands after it
/^ *register_write_s6 <= 1'b0;$/d
