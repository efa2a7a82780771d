# The BIST check is made on the hclk side when the request is raised, not on the clk side
# expect: START reached the channel during a BIST run
/^rule "AHB writes CTRL.START"/,/^end;/ s/^  bridge := CROSSING;$/  if bist = OFF then\n    bridge := CROSSING;\n  endif;/
/^rule "clk side of the bridge takes the access"/,/^end;/ s/if bist != OFF then/if false then/
