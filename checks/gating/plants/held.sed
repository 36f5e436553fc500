# held_word takes the raw RAM output instead of the selected word
s/held_word <= word;/held_word <= ram_data;/
