8b641e9d47b794fad1ea86b932c8f19a  FINAL_DEF
