s/^  assign list_closing = compare_last_q;$/  assign list_closing = square_last_q;/
