# bad input of the slack comparison: card_valid missing from the stand-alone constraints' table
/^card_valid\t/d
