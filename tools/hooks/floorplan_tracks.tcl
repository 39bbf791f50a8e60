# Track alignment

# Move the tracks into step with the rows where they miss cell pins
align_tracks
