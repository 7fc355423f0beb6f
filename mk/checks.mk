# own checks that make signoff runs after the command
