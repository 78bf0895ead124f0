/^  PIN resp_ready$/,/^  END resp_ready$/d
