# clock edits of the first round, written from the clock plan
