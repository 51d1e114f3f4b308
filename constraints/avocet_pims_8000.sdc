# periods of the DDR5-8000 grade, ck_core at CK/4
set core_period 1000
