/^rst_n /d
