=================
1 Broken Table
=================

1.1 Registers
=============

The following table has a name wider than its column.

=======  ========  =====
Address  Name      R/W
=======  ========  =====
0x00     ID        R
0x01     VERSION_REGISTER  R
=======  ========  =====
