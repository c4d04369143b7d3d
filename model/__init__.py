# Organdy-TRK reference model
