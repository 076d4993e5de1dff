# ro_ready left out of the abstract
/^  PIN ro_ready$/,/^  END ro_ready$/d
