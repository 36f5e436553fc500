# The action record loads for appends only, so HEAD and FLUSH leave stale fields
s/\.enable      (move && loop_command != COMMAND_NONE),/.enable      (move \&\& loop_command == COMMAND_APPEND),/
