7ce974462392145c73520c457b79054c  6_final.def
